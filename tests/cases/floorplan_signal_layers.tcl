# expect: signal layers are met1 met5
# Settings that let signals onto met5
set signal_layers {met1 met5}
