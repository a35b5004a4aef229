# The partition's flow settings with signal routing allowed up to M7
source flow/idx_partition.tcl
set signal_layers M2-M7
