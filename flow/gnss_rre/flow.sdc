# the constraints are read once the flops are scan flops, since a recreated instance drops out of the sdc
if {![llength [get_cells -quiet -filter "ref_name =~ sg13g2_dfrbp*" *]]} {
  source $::env(FLOW_SDC)
}
