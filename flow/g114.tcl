# SPEED GRADE 114
# Read after the common settings, so these replace them for the grade

# OUTLINE
# The grade keeps the 1.0 die of each revision, and its netlist, synthesized
# for 8.741 ns, is 1.7% larger, so the base's band reaches one point higher
if {$strip_height == 0.0} {
  set utilization_band {0.49 0.52}
}

# NOTCH
# The second revision's first grade layout ran a Metal4 wire 0.5 um inside
# the notch's west edge, past the ADC pins, within the setback that the
# notch obstruction leaves on the signal layers. The layers that the pins do
# not use are obstructed from the notch's edges before global routing.
set notch_flush_layers {Metal2 Metal4}

# REGIONS
# The second revision's front end was 85% full before placement at 9.615 ns,
# and the grade's netlist brings it to 88%. Its column reaches 70 um further
# down, and the engine and the Jones unit give way below it.
if {$strip_height > 0.0} {
  set front_end_depth 310.0
  set engine_depth    350.0
  set jones_depth     200.0
}

# Each revision's front end is held to this placed density, for the repairs
# that the Farrow steps need at the grade's period
set region_density_max {front_end 0.85}
