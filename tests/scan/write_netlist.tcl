# Netlist of a stitched layout

foreach lef [regexp -all -inline {\S+} $::env(LEF_FILES)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST)
