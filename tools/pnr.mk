PNR := laypnr

# Every layout stage is a fresh session of the router on four threads, with
# no start-up file, that ends with the script and fails on its first error.
PNR_RUN := $(PNR) -no_init -threads 4 -exit
