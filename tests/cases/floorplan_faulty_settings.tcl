source flow/top/config.tcl

# Signals allowed on M8, which carries power only.
set signal_layers M2-M8
