# FLOORPLAN
set core_utilization 0.62
set aspect_ratio 1.6           ;# width over height
set core_margin 2.16           ;# die edge to core, eight rows
set site_width 0.054
set row_height 0.270

# MACROS
# Row pieces under 14 um beside a macro get no tap cell, so every channel
# that rows cross is kept wider than that.
set axi_strip 15.0             ;# east strip kept free of macros
set table_channel 15.0         ;# between the offset tables and the staging SRAMs
set macro_halo 1.08

# ROUTING
set signal_layers M2-M7
set m7_reserve_pitch 12.0      ;# one channel a pitch for the GPU's buses
set m7_reserve_width 4.0       ;# a third of each pitch

# POWER
set bump_pitch 50.0
set bump_offset 25.0           ;# bump centres from the die origin
set bump_pad 16.0
set mesh_width 1.8             ;# M8 and M9 straps, three pairs under a pad
set mesh_spacing 1.0           ;# least spacing of straps over 1 um wide
set m9_pairs 3                 ;# VDD and VSS pairs under each pad
set m9_pitch 25.0              ;# half the bump pitch
set m8_pitch 12.5              ;# a quarter of the bump pitch
set m7_width 1.0

# SCAN
set scan_chains 32
set plain_flop_instances {u_tap.*}

# PLACEMENT
set place_density 0.70
