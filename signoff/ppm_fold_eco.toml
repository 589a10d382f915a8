include = "signoff/ppm_fold.limits.toml"
design = "designs/ppm_fold_eco.json"

# LAYOUT ECO
[files]
synth = "build/eco_layout/1_synth.v"
odb = "build/eco_layout/final.odb"
gds = "build/eco_layout/final.gds"

# Placement is not kept: the ECO removes the 221 cells that the change leaves unread and legalises new
# cells beside the others. The clock tree loses only the sinks of the removed registers.
[frozen]
start = "build/ppm_fold/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
# Bits [39:20] of history word 15 are stage 31 of 32, which the changed window no longer reads.
# Bits [19:0] are stage 30, which it still reads, and stay under the check.
except = ["u_search.history[15][20]_reg", "u_search.history[15][21]_reg", "u_search.history[15][22]_reg", "u_search.history[15][23]_reg",
          "u_search.history[15][24]_reg", "u_search.history[15][25]_reg", "u_search.history[15][26]_reg", "u_search.history[15][27]_reg",
          "u_search.history[15][28]_reg", "u_search.history[15][29]_reg", "u_search.history[15][30]_reg", "u_search.history[15][31]_reg",
          "u_search.history[15][32]_reg", "u_search.history[15][33]_reg", "u_search.history[15][34]_reg", "u_search.history[15][35]_reg",
          "u_search.history[15][36]_reg", "u_search.history[15][37]_reg", "u_search.history[15][38]_reg", "u_search.history[15][39]_reg",
          "u_search.tap_subtract_reg"]
reason = "the changed window no longer reads history stage 31 (history[15][39:20]), and synthesis merges tap_subtract into tap_window"

[[mode]]
name = "func"
sdc = ["constraints/ppm_fold_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppm_fold_shift.sdc"]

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

# FUNCTION
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[extra_bench]]                    # the partition alone, with afterpulses in the first guard slot
top = "ppm_fold_tb"
files = ["build/eco/tb/ppm_fold_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[extra_bench]]                    # the afterpulse case, over the twelve runs of the design's bench
top = "ppm_sync_tb"
files = [
  "tb/models/fakeram7_256x256.sv",
  "build/eco/rtl/sram_256x256.sv",
  "build/eco/rtl/sync_aligner.sv",
  "build/eco/rtl/sync_alignment.sv",
  "build/eco/rtl/sync_control.sv",
  "build/eco/rtl/sync_correlator.sv",
  "build/eco/rtl/sync_fold_peak.sv",
  "build/eco/rtl/sync_input.sv",
  "build/eco/rtl/sync_marker_fold.sv",
  "build/eco/rtl/sync_output.sv",
  "build/eco/rtl/sync_picker.sv",
  "build/eco/rtl/sync_pipeline.sv",
  "build/eco/rtl/sync_registers.sv",
  "build/eco/rtl/sync_report.sv",
  "build/eco/rtl/sync_tracker.sv",
  "build/eco/rtl/ppm_sync.sv",
  "build/eco/tb/ppm_sync_tb.sv",
]
plusargs = ["+case=afterpulse"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and the chains are stitched after placement and again by clock leaf after the tree"

# Synthesis packs two history stages into each 40-bit word, and with the changed window's last stage
# unread, the words no longer pair with the RTL's stages by name (320 next states compared wrong). equiv
# proves the layout against the changed RTL's synthesis register by register.
[[retimed]]
registers = ["u_search.history*"]
reason = "synthesis packs two history stages into each 40-bit word, and with the last stage unread the words no longer pair with the RTL's stages by name"
