# fails: layers/signal_layers
s/^signal_layers M2 /signal_layers M1 /
