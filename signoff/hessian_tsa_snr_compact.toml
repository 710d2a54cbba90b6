# Hessian-TSA sign-off configuration, the 256x256 derivative in the compact outline
include = "signoff/hessian_tsa_snr_compact.limits.toml"
name = "hessian_tsa_snr_compact"
design = "eco/hessian_tsa_snr_w256.json"
patience = 3

[files]
synth = "build/compact/build/synth/hessian_tsa.v"
def = "build/compact/build/flow/6_final.def"
gds = "build/compact/build/flow/6_final.gds"

[frozen]
start = "build/w256/build/flow/6_final.def"
keep = ["ports", "pin_order"]
reason = "the chip that takes the compact derivative gives it a slot 15% smaller than the drop's, so the outline shrinks and the pins move along their edges to the new pin plan; the ports and each edge's pin order stay the 256x256 derivative's, which are the drop's"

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
        "u_power.g_tributary[*].g_part[*].high"]
reason = "results, the per-tributary ones too, are held in the core until the fabric loads them on the synchronized acknowledge"

# routed utilization, macros counted, near the compact floorplan's 63%
[[goal]]
figure = "utilisation_pct"
min = 60
max = 66

[[rebuilt]]
committed = "views/hessian_tsa_snr_compact/hessian_tsa_snr_compact.lef"
built = "build/views/hessian_tsa_snr_compact/hessian_tsa_snr_compact.lef"

[[rebuilt]]
committed = "views/hessian_tsa_snr_compact/hessian_tsa_snr_compact_func_*.lib"
built = "build/views/hessian_tsa_snr_compact/hessian_tsa_snr_compact_func_*.lib"

[[rebuilt]]
committed = "views/hessian_tsa_snr_compact/hessian_tsa_snr_compact_shift_*.lib"
built = "build/views/hessian_tsa_snr_compact/hessian_tsa_snr_compact_shift_*.lib"

[[rebuilt]]
committed = "views/hessian_tsa_snr_compact/hessian_tsa_snr_compact_spares.csv"
built = "build/views/hessian_tsa_snr_compact/hessian_tsa_snr_compact_spares.csv"
