# isu_slice synthesis
# gatesyn tools/synth.tcl OUT_DIR THREADS

set out_dir [lindex $argv 0]
set threads [lindex $argv 1]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $threads

# Read the slow corner, LVT first so that it gives the flops
foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_SLVT_SS_nldm_*.lib*]
}
# Read the RVT clock gates, which the RTL instantiates, and the port driver of the constraints
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Bar weak cells, scan flops (swapped in after the floorplan) and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp33*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx2p67DC* ICGx4DC* ICGx5p33DC*}

# Keep every register by name, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set files {}
foreach line [split [read [open rtl/files.f]] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend files $line
    }
}
read_slang -sv -top isu_slice {*}$files
link_design isu_slice
read_sdc -read_dir /opt/signoff constraints/isu_slice_func.sdc

# Build for the clock
synthesize -effort medium -goal balanced -stages $out_dir/stages

# Write the netlist and the figures
write_netlist -flat $out_dir/1_synth.v
report_results
report_cell_usage
report_estimate -path_count 4
