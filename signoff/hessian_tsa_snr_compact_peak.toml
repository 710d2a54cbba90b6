# Hessian-TSA sign-off configuration, the compact derivative with the peak error power, made by a functional ECO
include = "signoff/hessian_tsa_snr_compact_peak.limits.toml"
name = "hessian_tsa_snr_compact_peak"
design = "eco/hessian_tsa_snr_compact_peak.json"
patience = 3

[files]
synth = "build/peak/build/synth/hessian_tsa.v"
def = "build/peak/build/flow/6_final.def"
gds = "build/peak/build/flow/6_final.gds"

[frozen]
start = "build/compact/build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the peak error power is a functional ECO on the compact derivative's routed layout: no start cell moves or is removed (the read patch goes ahead of the read data registers, and only fill and decap cells give their sites to the new cells), the new cells go into free sites, the ports, pins, outline and macros stay, and the power grid on M8 and M9 with its vias is kept, so that the chip re-closes by comparing views"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hessian_tsa.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hessian_tsa.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement and compared in functional mode"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave treats SEQ like NONSEQ, so htrans[0] is not read, and no register has a bit above 23"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.start_request", "u_sequencer.start_acknowledge"]
reason = "the start request and its acknowledge are held levels, each taken through a two-flop synchronizer (u_sequencer.u_request_sync, u_regs.u_acknowledge_sync)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin is synchronized into both domains by two flops, at assertion and release, and the logic takes the synchronized reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_*", "u_regs.start_analyze"]
reason = "configuration is held while the fabric's busy flag is set, and the core loads it on the synchronized start request"

[[crossing]]
scheme = "qualified"
from = ["u_power.symbols_counted", "u_power.g_figure[*].sum", "u_power.g_tributary[*].g_part[*].low",
        "u_power.g_tributary[*].g_part[*].high", "u_power.peak_error_x", "u_power.peak_symbol_x",
        "u_power.peak_error_y", "u_power.peak_symbol_y"]
reason = "results, the per-tributary ones and the peaks too, are held in the core until the fabric loads them on the synchronized acknowledge"

# routed utilization, macros counted, near the compact floorplan's 63%
[[goal]]
figure = "utilisation_pct"
min = 60
max = 66

[[rebuilt]]
committed = "views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak.lef"
built = "build/views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak.lef"

[[rebuilt]]
committed = "views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak_func_*.lib"
built = "build/views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak_func_*.lib"

[[rebuilt]]
committed = "views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak_shift_*.lib"
built = "build/views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak_shift_*.lib"

[[rebuilt]]
committed = "views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak_spares.csv"
built = "build/views/hessian_tsa_snr_compact_peak/hessian_tsa_snr_compact_peak_spares.csv"
