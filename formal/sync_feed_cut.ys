# The partitions, the report collectors and the marker fold are read as black boxes. Removing
# them leaves their outputs undriven, and these become free values.
delete t:ppm_fold t:sync_report t:sync_marker_fold
memory_map
opt -fast -nodffe -nosdff

# The rules hold without these values, which only decide when a data beat completes, when a
# switch is made and how strong a correlation is. Cutting them leaves those choices free.
cutpoint w:dut.u_corr_a.corr_value
cutpoint w:dut.u_input.u_alignment.active_relative* w:dut.u_input.u_alignment.pending_relative*
cutpoint w:dut.u_input.base w:dut.u_input.slip w:dut.u_input.previous_slip
cutpoint w:dut.acquire_hypothesis w:dut.acquire_phase w:dut.acquire_relative
opt_clean
setundef -undriven -anyseq
script ungate.ys
