# FLOORPLAN
set core_utilization 0.62
set aspect_ratio 1.6           ;# width over height
set core_margin 2.16           ;# die edge to core, eight rows
set die_area_limit 39400       ;# the specification's outline, um2
set site_width 0.054
set row_height 0.270
# The SRAM pins are M4 bars at multiples of 0.048 um from the macro origin,
# and reach the router only on M4 tracks. Rows and tracks coincide every
# 2.16 um, so the core height and every macro's y keep to that grid.
set macro_grid_y 2.16
set track_period 0.144         ;# M3 and M5 tracks repeat
set bank_pin_offset 0.090      ;# west edge of an R0 bank SRAM against them
set bank_mirror_pin_offset 0.126 ;# pin column of a mirrored bank SRAM

# MACROS
# Row pieces under 14 um beside a macro get no tap cell, so every channel
# that rows cross is kept wider than that.
set axi_strip 15.0             ;# east strip kept free of macros
set table_channel 15.0         ;# between the offset tables and the staging SRAMs
set macro_halo 1.08
set sram_pin_keepout 3.24      ;# no cells this far off an SRAM's pin edge

# ROUTING
# Signals stay on M2 to M7. M1 carries only the cells' own pins and rails.
set signal_layers M2-M7
set clock_layers M2-M7
set route_adjustment 0.25      ;# capacity kept back on every routing layer
set m7_reserve_pitch 12.0      ;# one channel a pitch for the GPU's buses
set m7_reserve_width 4.0       ;# a third of each pitch

# POWER
set bump_pitch 50.0
set bump_offset 25.0           ;# bump centres from the die origin
set bump_pad 16.0
set ir_input_activity 0.1      ;# own drop runs; the workload's power is the sign-off figure
# M8 is held to 2 um by the kit. M9 straps of 3.4 um repeat every 8.8 um per
# net, so that one or two straps of each net lie under every 16 um pad,
# wherever the bump grid falls.
set m8_width 2.0
set m9_width 3.4
set mesh_spacing 1.0           ;# least spacing of straps over 1 um wide
set m7_pair_offsets {-2.5 0 2.5} ;# pairs of M7 straps from the middle of each free band
set m7_width 0.544           ;# the widest M7 that the kit allows is 0.64 um
set sram_strap_width 0.12      ;# M5 straps over each SRAM
set sram_strap_spacing 0.072
set sram_strap_pitch 1.08
set sram_strap_edge 0.6        ;# kept clear along the macro's pin edges

# SCAN
set scan_chains 32
set plain_flop_instances {u_tap.*}
set scan_grid 3.0              ;# bin size of the chain order's neighbour search
set scan_neighbours 10         ;# nearest units tried as a unit's successor
set scan_reverse_span 40       ;# longest piece of a chain that 2-opt reverses

# PLACEMENT
set place_density 0.70
set scan_link_weight 8         ;# of each link net in the last global placement

# CLOCK TREE
# BUFx12-type buffers on M5. The targets are per clock: skew between any two
# registers of the clock and mean insertion delay, at either corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_skew 30
set clock_trunk_clocks {core_clk} ;# root under the pin, shared top levels in SLVT
set clock_trunk_vt SL
set clock_targets {
  core_clk {skew 40 insertion 300}
  ring_clk {skew 60 insertion 300}
  tck      {skew 60 insertion 300}
}
set sram_clock_pins {clk rclk wclk}
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_levels 2        ;# tree levels above the leaf that first drive an SRAM's buffer
set sram_tap_radius 40         ;# um from an SRAM's clock pin to the taps tried for its buffer
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_balance_tolerance 10 ;# ring_clk and tck may end this far below core_clk

# TIMING REPAIR
set setup_margin 10
set hold_margin 15
set eco_hold_margin 5

# FINISH
# Each threshold voltage's implant needs fillers of its own.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
