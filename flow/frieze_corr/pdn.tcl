# supplies: cells, SRAMs, pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core: ring fed by the six VDD/VSS pad pairs, Metal1 rails, TopMetal1 up and TopMetal2 across.
# The ring's two 10 um lines run beside each other over the whole core, so the kit's TM2.bR
# (5.0 um beside a line wider than 5.0 um over a run of more than 50 um) sets their spacing;
# TopMetal1 takes the same, so that both layers' rings meet at the corners.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
  -core_offsets {6.0 6.0} -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -pitch 50.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1 above
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -orient {R0 MX R180 MY} -grid_over_boundary \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# correlator array: its grid ends in TopMetal1 straps, which the top's TopMetal2 straps cross
define_pdn_grid -name array_grid -macro -voltage_domains CORE -orient {R0} -cells {corr_array}
add_pdn_connect -grid array_grid -layers {TopMetal1 TopMetal2}
