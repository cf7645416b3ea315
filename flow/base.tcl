# BASE OUTLINE
set revision       base
set die_width      2500.32
set die_height     1666.98
set notch_width    833.28
set notch_height   555.66
set core_margin_x  7.68
set core_margin_y  7.56

# South strip that the second revision gives up, and the part of it that this
# revision gives up. The die's lower-left corner stays at (0, 0).
set revb_strip     60.48       ;# 16 rows, so that rows and rails keep their parity
set strip_height   0.0
