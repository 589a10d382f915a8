include = "signoff/ppm_fold.limits.toml"
design = "designs/ppm_fold.json"

[files]
synth = "build/ppm_fold/1_synth.v"
odb = "build/ppm_fold/final.odb"
gds = "build/ppm_fold/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ppm_fold_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppm_fold_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[extra_bench]]                    # the partition alone, where rep_data is seen between reports
top = "ppm_fold_tb"
files = ["tb/ppm_fold_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the chains are stitched after placement and, in the partition, again by clock leaf after the tree"

[[timing.port]]
name = ["*"]                       # the loosest of the budgets below, which the SDCs set per port group
input_ns = [0.155, 0.245]
output_ns = [-0.020, 0.260]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["slot_data[*]"]
input_ns = [0.020, 0.475]

[[timing.port]]
name = ["slot_base[*]"]
input_ns = [0.015, 0.405]

[[timing.port]]
name = ["slot_valid"]
input_ns = [0.105, 0.320]

[[timing.port]]
name = ["slot_wrap"]
input_ns = [0.020, 0.260]

[[timing.port]]
name = ["cfg_order[*]"]
input_ns = [0.155, 0.445]

[[timing.port]]
name = ["cfg_frame_syms[*]"]
input_ns = [0.070, 0.380]

[[timing.port]]
name = ["cfg_window[*]"]
input_ns = [0.045, 0.400]

[[timing.port]]
name = ["cfg_restart"]
input_ns = [0.055, 0.245]

[[timing.port]]
name = ["rst_n"]
input_ns = [0.125, 0.425]

[[timing.port]]
name = ["scan_in[*]"]
input_ns = [0.010, 0.485]

[[timing.port]]
name = ["scan_en"]
input_ns = [0.000, 0.450]

[[timing.port]]
name = ["rep_data[*]"]
output_ns = [-0.065, 0.260]

[[timing.port]]
name = ["rep_valid"]
output_ns = [-0.020, 0.265]

[[timing.port]]
name = ["scan_out[*]"]
output_ns = [-0.075, 0.340]
