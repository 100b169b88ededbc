# Layout settings of kumara_chip, by stage

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs and outputs
set netlist_file [setting_from_env LAYOUT_NETLIST build/syn/kumara_chip.v]
set sdc_file [setting_from_env LAYOUT_SDC constraints/kumara_func.sdc]
set layout_dir [setting_from_env LAYOUT_DIR build/pnr]
set report_dir $layout_dir/reports
set top_module kumara_chip

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set rc_file $platform_dir/setRC.tcl
set core_site CoreSite

# constraint checks
# A stage fails on every object that the timer's check lists, but one. The forwarded clock is
# generated on out_clk, and the timer takes that port as the end of a path of zero length from the
# clock's own start, yet refuses an output delay there, so the port cannot be constrained. The
# out_data ports are timed against that clock.
set constraint_checks {-unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops}
set constraint_allowed {-unconstrained_endpoints {out_clk}}

# floorplan
set core_utilization 0.56
set utilization_tolerance 0.005

# outline fixed at RTL freeze (die side, core box in um)
set frozen_die_side 2254.0
set frozen_core_box {375.84 374.22 1877.76 1874.88}
set seal_ring_margin 70
set bondpad_master bondpad_70x70
set pad_site sg13g2_ioSite
set pad_corner_master sg13g2_Corner
set signal_pad_master sg13g2_IOPadIn
set pad_ring_gap 56
set pad_min_gap 5
set signal_port_layer Metal5

# Flops are counted at their scan twins' size, because the swap comes after the core is sized.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# clock gate with test enable, hand-placed or inferred by synthesis
set clock_gate_master sg13g2_slgcp_1

# tracks, pitch x and y
set track_pitches {
  Metal1 {0.48 0.42}
  Metal2 {0.48 0.42}
  Metal3 {0.48 0.42}
  Metal4 {0.48 0.42}
  Metal5 {0.48 0.42}
  TopMetal1 {2.28 2.28}
  TopMetal2 {4.0 4.0}
}
set track_offsets {TopMetal1 1.46 TopMetal2 2.0}

# pads
# Each edge lists its pads in placement order: west and east from south to north, south and north
# from west to east. A supply pad is named by its kind, a signal pad by its port.
set pad_edges {
  west {
    lnk1_data[0] lnk1_data[1] lnk1_data[2] lnk1_clk lnk1_frame lnk1_data[3] lnk1_data[4]
    lnk0_data[0] lnk0_data[1] lnk0_data[2] lnk0_clk lnk0_frame lnk0_data[3] lnk0_data[4]
    vss vdd iovss iovdd
  }
  south {
    iovdd
    lnk2_data[0] lnk2_data[1] lnk2_data[2] lnk2_clk lnk2_frame lnk2_data[3] lnk2_data[4]
    vdd vss
    lnk3_data[0] lnk3_data[1] lnk3_data[2] lnk3_clk lnk3_frame lnk3_data[3] lnk3_data[4]
    iovss
  }
  east {
    spi_miso spi_mosi spi_cs_n spi_sclk
    out_data[0] out_data[1] out_data[2] out_clk out_data[3] out_data[4] out_data[5]
    vss vdd iovss iovdd
  }
  north {
    iovdd vdd test_mode core_clk rst_n scan_en vss iovss
  }
}
set supply_pad_masters {
  vdd sg13g2_IOPadVdd
  vss sg13g2_IOPadVss
  iovdd sg13g2_IOPadIOVdd
  iovss sg13g2_IOPadIOVss
}
set edge_suffix {west w south s east e north n}

# The north pads sit together at a pitch, with the clock pad over the trunk column that the
# macro placement keeps free.
set north_anchor core_clk
set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# macros
set macro_halo 40
set band_depth 80
set lane_store_master RM_IHPSG13_2P_256x32_c2_bm_bist
set calibration_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Instance patterns are regular expressions, so that flat and hierarchical names both match
# whatever separators synthesis writes.
set macro_patterns {
  engine0 {gen_engine[^a-z0-9]*0[^a-z0-9]+u_ctxram[^a-z0-9]}
  engine1 {gen_engine[^a-z0-9]*1[^a-z0-9]+u_ctxram[^a-z0-9]}
  outq {u_outq[^a-z0-9]}
  lane0 {u_store0[^a-z0-9]}
  lane1 {u_store1[^a-z0-9]}
  lane2 {u_store2[^a-z0-9]}
  lane3 {u_store3[^a-z0-9]}
  cal0 {u_calram0[^a-z0-9]}
  cal1 {u_calram1[^a-z0-9]}
}

# Every memory has its pins on its lower edge, so R0 faces them down and MX up, into the logic
# band that the pair shares.
set macro_orientations {
  engine0 R0 engine1 R0 outq R0
  lane0 R0 lane1 MX cal0 R0
  lane3 R0 lane2 MX cal1 R0
}

# The logic bands between memory rows get their height in proportion to the cell area of the
# units that work on those memories.
set band_units {
  engine {gen_engine u_dispatch u_framer}
  output {u_outq u_serializer u_spi u_regs}
  lanes01 {u_lane0 u_lane1 u_link0 u_link1 u_lfifo0 u_lfifo1 u_cal0 u_store0 u_store1}
  lanes23 {u_lane2 u_lane3 u_link2 u_link3 u_lfifo2 u_lfifo3 u_cal1 u_store2 u_store3}
}

# clock trunk
# The core clock runs from its pad straight down to the middle of the core, through buffers at
# most trunk_step apart, in a column at least trunk_width wide that no memory or halo reaches.
set trunk_buffer sg13g2_buf_16
set trunk_step 400.0
set trunk_width 40.0

# root buffer of every net that the tree builder starts, the trunk's last net and each clock gate's
set tree_root_buffer sg13g2_buf_16

# power grid
set rail_width 0.44
# The ring's TopMetal2 rails are 10 um wide and run along whole core edges, so they stand 5 um
# apart, the kit's space beside a wide line over a long run (TM2.bR). The outer rails stay 32 um
# outside the core, where the grid generator draws the feeds of the pads next to the south corners
# 5.04 um apart; with the outer rails 1 um further out, one pair of feeds came 4.95 um apart.
set core_ring {width 10.0 spacing 5.0 offset 7.0}
# Metal5 runs parallel to the Metal1 rails. Its straps sit midway between two rails, at a whole
# number of rows, and are kept to 1 um: a strap over a rail, or a wider one beside it, blocks the
# rail's via stack to TopMetal1, and the grid generator cannot repair the rows around it.
set metal5_straps {width 1.0 pitch 90.72 offset 20.29}
set topmetal1_straps {width 6.0 pitch 60.0 offset 20.0}
set sram_straps {width 2.0 pitch 15.0 offset 6.0}
set supply_pins {
  VDD {^VDD$ ^VDD!$ ^VDDARRAY!$ ^vdd$}
  VSS {^VSS$ ^VSS!$ ^vss$}
  IOVDD {^iovdd$}
  IOVSS {^iovss$}
}

# decaps
# Capacitance between VDD and VSS in fF, from an AC simulation of the kit's netlist with its
# typical models at 1.2 V and 25 C (scripts/decap_capacitance.sh). The larger cell comes first.
set decap_capacitance {sg13g2_decap_8 35.47 sg13g2_decap_4 17.92}

# Two rows along each memory's pin edge, and 20 um beside the trunk column and its first buffers.
set decap_edge_depth 7.56
set decap_trunk_margin 20.0

# routing layers
set signal_layers {Metal2 Metal5}
set clock_layers {Metal2 Metal5}

# placement
set place_density 0.62
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set scan_enable_port scan_en
set setup_margin 0.05

# spare groups on a grid over the core, in um from its lower left corner
set spare_offset 100.0
set spare_pitch 200.0

# The scan tail buffers are tied off until the chains are stitched, and repair removes a buffer
# whose input is a constant, so they are kept from the repairs.
set kept_cells {u_core.u_scan_tail_*}

# output link
# The output registers sit beside their own pads, and the divider with the forwarded clock's
# mux and inverter beside the out_clk pad. Each of these cells gets a row of its own and keeps
# a gap to the core edge, so that a resize never pushes it into a neighbour or out of the core.
set forwarded_clocks {out_div_clk out_clk}
set forwarded_clock_port out_clk
set output_data_ports {out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5]}
set output_cell_gap 5.0
set forwarded_clock_drive 8
set repeater_pattern {^sg13g2_(buf|inv)_}

# Delay cells that move the output data later until the receiver's setup and hold margins are
# even at the slow corner. One sg13g2_dlygate4sd3_1 is about 0.6 ns there.
set output_link_delay_cell sg13g2_dlygate4sd3_1
set output_link_delay_limit 6

# timing report groups
set timing_groups {
  core core_clk
  link {lnk0_clk lnk1_clk lnk2_clk lnk3_clk}
  spi spi_sclk
  forwarded {out_div_clk out_clk}
  crossings {{path delay}}
  recovery asynchronous
}

# A derivative of the chip reads its own settings over these.
set variant_settings [setting_from_env LAYOUT_SETTINGS ""]
if {$variant_settings ne ""} {
  source $variant_settings
}
