include = "signoff/rxe512_metal.limits.toml"
design = "designs/rxe512_metal.json"

[files]
synth = "build/patched/rxe512/synth.v"
def = "build/rxe512_metal/fill.def"
gds = "build/rxe512_metal/rxe512_metal.gds"

[[mode]]
name = "func"
sdc = ["constraints/rxe_func.sdc"]
vars = { RXE_SCAN_EN = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/rxe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so only the layout has them"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["rxe.ahb.tail_pending*"]
modes = ["func"]
reason = "the raw hresetn pin is data for ahb.tail_pending, which marks an address phase held in the reset tail and holds hreadyout low through one gate. hresetn is the AHB-Lite bus reset, so every master drives IDLE while it is low and starts a transfer only on an edge after it has risen: at the pin's rise no address phase is on the bus and the flop's next state is 0 whatever the pin does, and at its fall with a transfer held the flop may go metastable, so that the held transfer may or may not take effect, as for any access in flight when a reset asserts, while the master, in reset, ignores the bus, and the domain's reset clears the flop within four edges of the fall. The path needs no timing beyond the constraints' 1,000 ps bound from the pin (design review findings E4, S1 and S5)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["rxe.report.fifo.*", "rxe.ingress.*"]
modes = ["func"]
reason = "the raw rst_n pin gates in_ready, rep_valid and the report queue's rep_ready, so that both ports close from power-up on, and through the gated terms it reaches registers of the ingress and the report queue with no synchronizer. A fall of the pin close to a clk edge can leave those registers unsettled, while the pin itself holds in_ready and rep_valid low, and the core reset, set on the third edge after the fall, clears them on the fourth. The pin must stay low for four clk cycles, so it rises only after the reset register is set, when those registers are held in reset and the reset holds both ports low. The path is bounded by the constraints' 1,000 ps from the pin"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and enter their domains through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["rxe.ahb.request$*", "rxe.regs.acknowledge$*", "rxe.regs.busy$*", "rxe.core_reset_sync.reset$*"]
reason = "request and acknowledge of the four-phase register handshake, the core's busy level and its reset status, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["rxe.ahb.request_address*", "rxe.ahb.request_write*", "rxe.ahb.request_data*", "rxe.ahb.table_data*", "rxe.regs.read_data*"]
reason = "address, direction and data of a register access, held stable from before the request until after the acknowledge"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "AHB-Lite sideband inputs that this slave does not use, and IDLE and BUSY differ from NONSEQ and SEQ in htrans[1] alone"

[[allow]]
what = "unread_input"
names = ["haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "the register map decodes haddr[11:0], and the upper address bits select the slave in the fabric's decoder"

# the change in metal alone leaves every cell of the release 1.5 layout where it stands, and only its connections and
# signal wires change
[frozen]
start = "build/release15/build/rxe512/fill.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.6 changes the function in metal alone on the final layout of release 1.5, with spare cells and the revision's tie cells that it placed, and the power grid on M8 and M9 stays as it is"

# the start is the release 1.5 layout rebuilt from the files of its commit, and its final DEF must have the digest of
# that layout
[[rebuilt]]
committed = "signoff/rxe512_release15.sha256"
built = "build/release15/build/rxe512/fill.def.sha256"

# the change touches the 20 nets that the edit lists and removes the net between rep_ready's last hold buffer and
# its input buffer, and every other net keeps its wires
[[goal]]
figure = "nets_rerouted"
max = 21
