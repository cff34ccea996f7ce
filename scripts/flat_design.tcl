# The array is linked from its own netlist, not from its Liberty view, and each level gets its own
# parasitics. Only one corner is loaded, since with two a generated clock's latency mixes them.
foreach name {FLAT_CORNER FLAT_DIR FLAT_TOP_SOURCE FLAT_ARRAY_SOURCE FLAT_PARASITICS} {
  if { ![info exists ::env($name)] } {
    error "$name is not set: run scripts/flat_timing.sh"
  }
}
set corner $::env(FLAT_CORNER)
set flat_dir $::env(FLAT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set corner_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
      $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
    set sram_corner slow_1p08V_125C
  }
  fast {
    set corner_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "corner $corner is neither slow nor fast"
  }
}
foreach sram {2P_512x32 1P_256x32 1P_512x64} {
  lappend corner_libs $sram_dir/RM_IHPSG13_${sram}_c2_bm_bist_$sram_corner.lib
}
set top_netlist $flat_dir/top/6_final.v
set array_netlist $flat_dir/block/6_final.v
set top_spef $flat_dir/top_$corner.spef
set array_spef $flat_dir/block_$corner.spef
set sdc constraints/frieze_corr/func.sdc
foreach file [concat $corner_libs $top_netlist $array_netlist $top_spef $array_spef $sdc] {
  if { ![file readable $file] } {
    error "missing input $file"
  }
}

foreach lib $corner_libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $array_netlist
link_design frieze_corr

# array instance
set array_cells [get_cells -hierarchical -quiet -filter "ref_name == corr_array" *]
if { [llength $array_cells] != 1 } {
  error "[llength $array_cells] instances of corr_array in the top, one expected"
}
if { ![get_property $array_cells is_hierarchical] } {
  error "corr_array is a leaf cell: its netlist was not linked"
}
set array_path [get_full_name $array_cells]
if { [info exists ::env(FLAT_ARRAY_PATH)] } {
  set array_path $::env(FLAT_ARRAY_PATH)
}

read_spef $top_spef
read_spef -path $array_path $array_spef

# A driver may lack parasitics only where its net has no load (tree dummy loads, unused SRAM
# outputs) or is the bond connection of a port to its pad.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { [regexp -all {Found \d+ (unannotated|partially unannotated) drivers} $annotation] != 2 } {
  error "no parasitic annotation report"
}
set unexplained {}
set section ""
foreach line [split $annotation \n] {
  if { [regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section] } {
    if { $section eq "partially unannotated" && $count > 0 } {
      error "$count drivers partially annotated from $top_spef and $array_spef"
    }
    continue
  }
  if { $section ne "unannotated" || [string trim $line] eq "" } {
    continue
  }
  set name [string map {\\ {}} [string trim $line]]
  if { [get_ports -quiet $name] ne "" } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if { $net in {"" NULL} } {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $loads] == 0 || [llength [get_ports -quiet -of_objects $net]] > 0 } {
    continue
  }
  lappend unexplained $name
}
if { [llength $unexplained] > 0 } {
  error "[llength $unexplained] drivers with loads have no parasitics: [lrange $unexplained 0 4]"
}

# routed levels: the clock trees are built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# header lines for the reports
proc describe_inputs {script} {
  global corner corner_libs top_spef array_spef array_path sdc
  set lines [list "script: $script, OpenSTA [sta::version], corner $corner alone" \
    "top: $::env(FLAT_TOP_SOURCE)" \
    "array ($array_path): $::env(FLAT_ARRAY_SOURCE)" \
    "parasitics: $top_spef and $array_spef" \
    "  from $::env(FLAT_PARASITICS)" \
    "SDC: $sdc, clocks propagated" \
    "Liberty: [join [lmap lib $corner_libs { file tail $lib }] {, }]"]
  return [join $lines \n]
}
