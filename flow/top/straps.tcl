# Strap widths and pitches of the top's grid
# The floorplan sizes the spine from the tracks these straps leave.
set strap_pitch 5.4
set m5_strap_width 0.216
set m7_strap_width 0.544
set sram_strap_width 0.12
set sram_strap_pitch 8.4
