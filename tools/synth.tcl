# Chip synthesis for gatesyn

set root [file normalize [file join [file dirname [info script]] ..]]
set out_dir [file normalize $::env(SYNTH_OUT)]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner, cells first so that they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Copy the pad library without the analog pad's loop arc
# The arc from pad to pad of sg13g2_IOPadAnalog stops mapping (MAP-001), and
# the pad has no logic to build.
set io_file [open $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set io_text [read $io_file]
close $io_file
set analog [string first "cell (sg13g2_IOPadAnalog)" $io_text]
set arc_start [string first "timing ()" $io_text $analog]
set arc_end [string first "pin (padres)" $io_text $arc_start]
set io_copy [open $out_dir/sg13g2_io_slow.lib w]
puts $io_copy "[string range $io_text 0 [expr {$arc_start - 1}]]\n        \}\n        [string range $io_text $arc_end end]"
close $io_copy
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Read the pads and PHYs
read_liberty -dont_use {sg13g2_IOPad*} $out_dir/sg13g2_io_slow.lib
read_liberty $root/views/usb_phy_slow_1p08V_125C.lib
read_liberty $root/views/sata_phy_slow_1p08V_125C.lib

# Estimate wires from the metal stack, not the wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef

# Bar pads, fill, latches and scan flops from mapping
# Pads would otherwise serve as buffers, the plain gate lacks the scan enable
# that every clock gate needs, and scan flops come in only with the chains.
set_dont_use {sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_*}

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the modules that SYNTH_KEEP names, flattening the rest
if {[info exists ::env(SYNTH_KEEP)]} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Read the design flat, with the PHYs as black boxes
set sources [expr {[info exists ::env(SYNTH_SOURCES)] ? $::env(SYNTH_SOURCES) : [lsort [glob $root/rtl/*.sv]]}]
read_rtl -top uddevalla -blackbox usb_phy -blackbox sata_phy {*}$sources
link_design uddevalla

# Constrain the chip and keep every pad, also those that only the scan chains will read
read_sdc $root/constraints/func.sdc
set_dont_touch [get_cells u_pad_*]

# Infer clock gates with the scan-enabled cell
set_clock_gating -cells sg13g2_slgcp_1

# Build the netlist with the equivalence hints
synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/uddevalla.v
write_hints $out_dir/hints

# Report area and timing
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_results
