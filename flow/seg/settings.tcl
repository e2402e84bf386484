# SETUP
set setup(corners_early) {slow}
set setup(corners_late) {slow fast}
set setup(dont_use) {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*}

# FLOORPLAN
set floorplan(utilization) 0.45
set floorplan(aspect) 4.0
set floorplan(frozen_die_area) 6309126.0     ;# um2, the die of the RTL freeze (8a5f8f4)
set floorplan(site) unithd
set floorplan(row_height) 2.72
set floorplan(site_width) 0.46
set floorplan(core_margin) {10.12 10.88}   ;# x and y, whole sites and rows
set floorplan(columns) 5
set floorplan(macro_halo) 5.0
set floorplan(port1_channel) 40.8          ;# 15 rows
set floorplan(tap_master) sky130_fd_sc_hd__tapvpwrvgnd_1
set floorplan(tap_distance) 14.0

# Macros west to east by data flow: instance pattern, row and column.
set floorplan(macros) {
  u_front.u_hist_ram.*          north 0
  u_cells.u_pair_ram.*          south 0
  u_labeler.u_row_ram0.*        north 1
  u_labeler.u_row_ram1.*        south 1
  u_labeler.u_eq_ram.*          north 2
  u_stats.u_stat_ram0.*         north 3
  u_stats.u_stat_ram1.*         south 3
  u_stats.u_stat_ram2.*         north 4
  u_tagger.u_block_ram.*        south 4
}

# PINS
set pins(side_layer) met3
set pins(south_layer) met2
set pins(side_pitch) 4.08                  ;# six met3 tracks
set pins(south_pitch) 2.76                 ;# six met2 tracks
set pins(clock_gap) 20.0

# POWER GRID
set grid(supply_volts) 1.8
set grid(drop_limit) 0.03
set grid(strap_share) 0.5                  ;# of the drop limit, for met5
set grid(macro_mw) {sky130_sram_2kbyte_1rw1r_32x512_8 8.0 sky130_sram_1kbyte_1rw1r_32x256_8 5.0}
set grid(logic_mw) 20.0
set grid(met5_ohm_square) 0.0285
set grid(strap_pitch) 150.0
set grid(strap_min_width) 1.6
set grid(stripe_width) 1.6
set grid(stripe_pitch) 112.0
set grid(rail_width) 0.48

# SCAN
set scan(chains) 8
set scan(domains) {clk_pix clk_reg}
set scan(flops) {
  sky130_fd_sc_hd__dfxtp sky130_fd_sc_hd__sdfxtp
  sky130_fd_sc_hd__dfrtp sky130_fd_sc_hd__sdfrtp
  sky130_fd_sc_hd__dfstp sky130_fd_sc_hd__sdfstp
  sky130_fd_sc_hd__dfrbp sky130_fd_sc_hd__sdfrbp
  sky130_fd_sc_hd__dfsbp sky130_fd_sc_hd__sdfsbp
  sky130_fd_sc_hd__dfxbp sky130_fd_sc_hd__sdfxbp
  sky130_fd_sc_hd__dfbbp sky130_fd_sc_hd__sdfbbp
}

# PLACEMENT
set place(density) 0.60
set place(padding) 1
set place(spare_region) u_classifier.
set place(spares) {
  sky130_fd_sc_hd__nand2_2 12
  sky130_fd_sc_hd__nor2_2 12
  sky130_fd_sc_hd__inv_2 8
  sky130_fd_sc_hd__and2_2 6
  sky130_fd_sc_hd__or2_2 6
  sky130_fd_sc_hd__xor2_2 4
  sky130_fd_sc_hd__mux2_2 6
  sky130_fd_sc_hd__a21oi_2 6
  sky130_fd_sc_hd__o21ai_2 6
  sky130_fd_sc_hd__sdfrtp_1 4
}

# ROUTING
set route(signal_layers) met1-met4
set route(clock_layers) met3-met4

# CLOCK TREE
set clock(buffers) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock(root_buffer) sky130_fd_sc_hd__clkbuf_16
set clock(tree_cells) {__(clk)?(buf|dlybuf4s\d+)_\d+$}  ;# masters of tree cells, buffers and delay cells
set clock(reset_gates) *u_port1_gate.u_cell    ;# gates of idle read ports, open only in reset
set clock(idle_buffer) sky130_fd_sc_hd__clkbuf_2
set clock(max_skew) 0.1                    ;# ns, for the layout tool's own skew bound
set clock(ndr_levels) half
set clock(buffer_distance) 1000.0          ;# um, shorter than the trunks whose extraction varied most
set clock(latency_target) 4.5              ;# ns, latest clk_pix sink at ss
set clock(skew_target) 0.1                 ;# ns, the specification's skew
set clock(hold_margin) 0.1
set clock(setup_margin) 0.0

# The tree is balanced on estimates from the extraction engine nearest to sign-off's. With the
# layout tool's current engine the routed trees came up to 80 ps wider than the tree stage found.
set clock(signoff_forecast) 1

# CLOCK DISTRIBUTION
# The builder's one tree over the strip is kept (run r38). Run r38's trunk, group delays and macro
# branches were removed from the flow after release 1.3 (commit a2033f6 holds them). Every gate
# named in clock(region_gates) is copied by column of the strip before the tree is built. Any other
# gate is copied only for more than clock(copy_max_sinks) registers. No gate is named: on the RTL of
# release 1.5 the statistics' gate copied by column took the base's tree to 4.95 ns at the tree
# stage, against 3.86 ns with the builder's own copies (run r44), as it had done to the grade's tree.
set clock(regions) 5                       ;# columns of the strip, 1 mm each
set clock(region_gates) {}
set clock(copy_sinks) 8                    ;# least sinks of a region for a gate copy
set clock(copy_max_sinks) 1000             ;# most sinks under one gate or copy

# CLOCK BALANCE ON THE ROUTED TREE
# The routed tree is resized on the sign-off extraction so that its sinks fall within a window
# that ends clock(balance_top) below the latest sink (flow/seg/clock_balance_plan.tcl), in two
# rounds, since the resized cells' nets are routed again and the second round corrects what that
# changed. Leaves still outside then trade registers with neighbouring leaves of their group
# (flow/seg/clock_leaf_plan.tcl).
set clock(balance_window) 0.09             ;# ns
set clock(balance_top) 0.03               ;# ns below the latest sink
set clock(balance_passes) 4
set clock(balance_cells) {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16}
set clock(balance_delays) {sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2}
set clock(balance_gates) {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set clock(leaf_window) 0.08               ;# ns below the latest sink
set clock(leaf_gain) 0.002                 ;# ns
set clock(leaf_reach) 100.0                ;# um, between the centres of two leaves that trade registers
set clock(leaf_moves) 4                    ;# most registers that a leaf takes or gives
set clock(leaf_passes) 8
set clock(leaf_pin_ff) 1.8                 ;# a flip-flop's clock pin
set clock(leaf_wire_ff) 0.2                ;# per um of leaf wire at the sign-off extraction

# ROUTE AND REPAIR
set route(diode) sky130_fd_sc_hd__diode_2
set route(antenna_margin) 30
set route(slew_margin) 20                  ;# percent, for the sign-off extraction
set route(cap_margin) 20
set route(signoff_rules) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set route(via_ohms) {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
set route(fillers) {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set route(decaps) {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# ECO
# Fill and decap cells within this reach of each new cell's target are cleared to make room.
set eco(clear_x) 12.0
set eco(clear_y) 6.0
set eco(max_slew) 0.75                     ;# ns, the constraints' transition limit
set eco(buffer) sky130_fd_sc_hd__buf_2
