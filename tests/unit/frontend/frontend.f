../../../rtl/clock_gate.sv
../../../rtl/adc_input.sv
../../../rtl/tracker_hilbert.sv
../../../rtl/tracker_cordic.sv
../../../rtl/tracker_grid.sv
../../../rtl/tracker_divider.sv
../../../rtl/phase_tracker.sv
../../../rtl/farrow_step.sv
../../../rtl/farrow_detector.sv
../../../rtl/farrow_resampler.sv
tb_frontend.sv
