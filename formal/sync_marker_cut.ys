# The fold SRAM macro is read as a black box. Removing it leaves the read data undriven, and the
# harness constrains it from the tracked word.
delete t:fakeram7_256x256
memory_map
opt -fast -nodffe -nosdff
setundef -undriven -anyseq
script ungate.ys
