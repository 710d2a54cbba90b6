# Hessian-TSA sign-off configuration, the first metal fix's RTL laid out on the final drop's floorplan
include = "signoff/hessian_tsa.limits.toml"
name = "hessian_tsa_snr_eco1"
design = "eco/hessian_tsa_snr_eco1.json"
patience = 3

[files]
synth = "build/eco1/build/synth/hessian_tsa.v"
def = "build/eco1/build/flow/6_final.def"
gds = "build/eco1/build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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

[[rebuilt]]
committed = "views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1.lef"
built = "build/views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1.lef"

[[rebuilt]]
committed = "views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_func_*.lib"
built = "build/views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_func_*.lib"

[[rebuilt]]
committed = "views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_shift_*.lib"
built = "build/views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_shift_*.lib"

[[rebuilt]]
committed = "views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_spares.csv"
built = "build/views/hessian_tsa_snr_eco1/hessian_tsa_snr_eco1_spares.csv"

# cost of the drop: about 8% more logic, routed utilization 52 to 54% as the design review's DR-8 expects
[[goal]]
figure = "synth_cells"
min = 46404
max = 51044

[[goal]]
figure = "utilisation_pct"
min = 52
max = 55
