# ---------------------------------------------------------------------------
# drumlin_fpu.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/drumlin_fpu.limits.toml"
design  = "design.json"

[files]
synth = "build/drumlin_fpu/synth.v"
def   = "build/drumlin_fpu/final.def"
gds   = "build/drumlin_fpu/final.gds"

[[macro]]
name  = "fpu_lane"
lef   = "build/fpu_lane/views/fpu_lane.lef"
gds   = "build/fpu_lane/final.gds"
lib   = { slow = "build/fpu_lane/views/fpu_lane_slow.lib", typical = "build/fpu_lane/views/fpu_lane_typical.lib", fast = "build/fpu_lane/views/fpu_lane_fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
# Bump sites on M9, each rail on a 50 um pitch, staggered so that every
# 25 um of the die has a bump of one rail and both rails reach the east edge.
# A bump pad is about 16 um across, so each is fed at three points 6 um apart
# along the M9 strap under it.
sources.VDD = [
    ["M9",   19.02,   13.02], ["M9",   19.02,   19.02], ["M9",   19.02,   25.02], ["M9",   69.02,   13.02], ["M9",   69.02,   19.02], ["M9",   69.02,   25.02], ["M9",  119.02,   13.02], ["M9",  119.02,   19.02], ["M9",  119.02,   25.02], ["M9",  169.02,   13.02], ["M9",  169.02,   19.02], ["M9",  169.02,   25.02], ["M9",  219.02,   13.02], ["M9",  219.02,   19.02], ["M9",  219.02,   25.02], ["M9",  269.02,   13.02], ["M9",  269.02,   19.02], ["M9",  269.02,   25.02], ["M9",  319.02,   13.02], ["M9",  319.02,   19.02], ["M9",  319.02,   25.02], ["M9",  369.02,   13.02], ["M9",  369.02,   19.02], ["M9",  369.02,   25.02],
    ["M9",   19.02,   63.02], ["M9",   19.02,   69.02], ["M9",   19.02,   75.02], ["M9",   69.02,   63.02], ["M9",   69.02,   69.02], ["M9",   69.02,   75.02], ["M9",  119.02,   63.02], ["M9",  119.02,   69.02], ["M9",  119.02,   75.02], ["M9",  169.02,   63.02], ["M9",  169.02,   69.02], ["M9",  169.02,   75.02], ["M9",  219.02,   63.02], ["M9",  219.02,   69.02], ["M9",  219.02,   75.02], ["M9",  269.02,   63.02], ["M9",  269.02,   69.02], ["M9",  269.02,   75.02], ["M9",  319.02,   63.02], ["M9",  319.02,   69.02], ["M9",  319.02,   75.02], ["M9",  369.02,   63.02], ["M9",  369.02,   69.02], ["M9",  369.02,   75.02],
    ["M9",   19.02,  113.02], ["M9",   19.02,  119.02], ["M9",   19.02,  125.02], ["M9",   69.02,  113.02], ["M9",   69.02,  119.02], ["M9",   69.02,  125.02], ["M9",  119.02,  113.02], ["M9",  119.02,  119.02], ["M9",  119.02,  125.02], ["M9",  169.02,  113.02], ["M9",  169.02,  119.02], ["M9",  169.02,  125.02], ["M9",  219.02,  113.02], ["M9",  219.02,  119.02], ["M9",  219.02,  125.02], ["M9",  269.02,  113.02], ["M9",  269.02,  119.02], ["M9",  269.02,  125.02], ["M9",  319.02,  113.02], ["M9",  319.02,  119.02], ["M9",  319.02,  125.02], ["M9",  369.02,  113.02], ["M9",  369.02,  119.02], ["M9",  369.02,  125.02],
    ["M9",   19.02,  163.02], ["M9",   19.02,  169.02], ["M9",   19.02,  175.02], ["M9",   69.02,  163.02], ["M9",   69.02,  169.02], ["M9",   69.02,  175.02], ["M9",  119.02,  163.02], ["M9",  119.02,  169.02], ["M9",  119.02,  175.02], ["M9",  169.02,  163.02], ["M9",  169.02,  169.02], ["M9",  169.02,  175.02], ["M9",  219.02,  163.02], ["M9",  219.02,  169.02], ["M9",  219.02,  175.02], ["M9",  269.02,  163.02], ["M9",  269.02,  169.02], ["M9",  269.02,  175.02], ["M9",  319.02,  163.02], ["M9",  319.02,  169.02], ["M9",  319.02,  175.02], ["M9",  369.02,  163.02], ["M9",  369.02,  169.02], ["M9",  369.02,  175.02],
]
sources.VSS = [
    ["M9",    6.52,   38.02], ["M9",    6.52,   44.02], ["M9",    6.52,   50.02], ["M9",   56.52,   38.02], ["M9",   56.52,   44.02], ["M9",   56.52,   50.02], ["M9",  106.52,   38.02], ["M9",  106.52,   44.02], ["M9",  106.52,   50.02], ["M9",  156.52,   38.02], ["M9",  156.52,   44.02], ["M9",  156.52,   50.02], ["M9",  206.52,   38.02], ["M9",  206.52,   44.02], ["M9",  206.52,   50.02], ["M9",  256.52,   38.02], ["M9",  256.52,   44.02], ["M9",  256.52,   50.02], ["M9",  306.52,   38.02], ["M9",  306.52,   44.02], ["M9",  306.52,   50.02], ["M9",  356.52,   38.02], ["M9",  356.52,   44.02], ["M9",  356.52,   50.02],
    ["M9",    6.52,   88.02], ["M9",    6.52,   94.02], ["M9",    6.52,  100.02], ["M9",   56.52,   88.02], ["M9",   56.52,   94.02], ["M9",   56.52,  100.02], ["M9",  106.52,   88.02], ["M9",  106.52,   94.02], ["M9",  106.52,  100.02], ["M9",  156.52,   88.02], ["M9",  156.52,   94.02], ["M9",  156.52,  100.02], ["M9",  206.52,   88.02], ["M9",  206.52,   94.02], ["M9",  206.52,  100.02], ["M9",  256.52,   88.02], ["M9",  256.52,   94.02], ["M9",  256.52,  100.02], ["M9",  306.52,   88.02], ["M9",  306.52,   94.02], ["M9",  306.52,  100.02], ["M9",  356.52,   88.02], ["M9",  356.52,   94.02], ["M9",  356.52,  100.02],
    ["M9",    6.52,  138.02], ["M9",    6.52,  144.02], ["M9",    6.52,  150.02], ["M9",   56.52,  138.02], ["M9",   56.52,  144.02], ["M9",   56.52,  150.02], ["M9",  106.52,  138.02], ["M9",  106.52,  144.02], ["M9",  106.52,  150.02], ["M9",  156.52,  138.02], ["M9",  156.52,  144.02], ["M9",  156.52,  150.02], ["M9",  206.52,  138.02], ["M9",  206.52,  144.02], ["M9",  206.52,  150.02], ["M9",  256.52,  138.02], ["M9",  256.52,  144.02], ["M9",  256.52,  150.02], ["M9",  306.52,  138.02], ["M9",  306.52,  144.02], ["M9",  306.52,  150.02], ["M9",  356.52,  138.02], ["M9",  356.52,  144.02], ["M9",  356.52,  150.02],
    ["M9",    6.52,  188.02], ["M9",    6.52,  194.02], ["M9",    6.52,  200.02], ["M9",   56.52,  188.02], ["M9",   56.52,  194.02], ["M9",   56.52,  200.02], ["M9",  106.52,  188.02], ["M9",  106.52,  194.02], ["M9",  106.52,  200.02], ["M9",  156.52,  188.02], ["M9",  156.52,  194.02], ["M9",  156.52,  200.02], ["M9",  206.52,  188.02], ["M9",  206.52,  194.02], ["M9",  206.52,  200.02], ["M9",  256.52,  188.02], ["M9",  256.52,  194.02], ["M9",  256.52,  200.02], ["M9",  306.52,  188.02], ["M9",  306.52,  194.02], ["M9",  306.52,  200.02], ["M9",  356.52,  188.02], ["M9",  356.52,  194.02], ["M9",  356.52,  200.02],
]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drumlin_fpu.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drumlin_fpu.sdc"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.acknowledge", "u_apb.core_ready", "u_apb.request"]
reason = "handshake request and acknowledge, and the core domain's ready level, each into a 2-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage"]
reason = "core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_presetn"]
to     = ["u_apb_reset.stage"]
reason = "APB reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage[1]"]
reason = "the synchronized core reset, seen in the APB domain through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.mode_payload", "u_apb.mode_usable", "u_apb.merged"]
reason = "held with the request, taken in the core domain only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.response"]
reason = "held with the acknowledge, merged in the APB domain only once the synchronized acknowledge is seen"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
          "iss_instr[20]", "iss_instr[21]", "iss_instr[22]"]
reason = "the registers hold five bits at most, and bits 22 to 20 of a multiply-add are free in the encoding"
