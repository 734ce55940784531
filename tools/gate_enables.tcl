lassign $argv out_file top parameters includes
set sources [lrange $argv 4 end]

set_thread_count 4

# the RTL instantiates clock gates, reset flops and SRAMs, and synthesis
# will not start without an inverter, a buffer and a NAND to map to
set platform $env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# registers as synthesis keeps them, so the groups match the netlist
set_register_policy keep
set_keep_registers

set options {}
foreach parameter $parameters {
  lappend options -parameter $parameter
}
foreach folder $includes {
  lappend options -include $folder
}
read_rtl -top $top {*}$options {*}$sources
link_design

set_dont_touch [get_cells -hierarchical *u_icg]

# generic gates of the design as read, before any optimisation
synthesize -effort 0 -dump blast=$out_file -stop_after blast
