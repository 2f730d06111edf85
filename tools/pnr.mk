PNR := laypnr

# Every layout stage is a fresh session of the router on four threads, with
# no start-up file, that ends with the script and fails on its first error.
# Settings that only this router takes live in tools/hooks, one file a stage.
PNR_RUN := env ROUTER_HOOKS=tools/hooks $(PNR) -no_init -threads 4 -exit
