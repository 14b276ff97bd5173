include = "signoff/mirepoix_txs.limits.toml"
design = "design.json"

# The testbench's Verilator build compiles one 21 MB C++ file on one core, which took 51 minutes
# here with other work beside it, past the command's time-out at its own patience of 3.
patience = 6

# The kit update's ECO on the frozen routed database. Synthesis stays the frozen one, since
# the ECO changes no RTL.
[files]
synth = "build/synth/mirepoix_txs.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO may size cells and add buffers, and nothing else: the logic, the clock tree, the
# ports and pins and the outline stay as they were. Placement is kept too, because every
# unchanged cell is locked while the new and resized cells are legalized, and a resized cell
# stays on its site where the row has room. A resized cell that the legalizer has to move is
# listed under except by name, with the run that moved it.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
reason = "the kit update is an ECO of sizing and buffering on the signed-off layout"

# Every corner reads the kit update's extraction rules, derived at build time by make kit-update.
[[corner]]
name = "SS"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "build/kit_update/rcx_patterns.rules"

# The wait of an APB access to the core, measured by the testbench's apb run in pclk cycles, is
# bounded by the interface's 32 cycles (Mirepoix-TXS interface, section APB registers).
[[goal]]
figure = "bench_apb_wait_pclk"
max = 32

# MODES, MACROS AND EXCEPTIONS
# The entries below are those of signoff/mirepoix_txs.toml and must change with them.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["hdr_data[18]", "hdr_data[19]"]
reason = "bits 7 and 6 of the header's FLAGS byte are 0 in every kind (interface, header word)"

[[allow]]
what = "constant_output"
names = ["hdr_data[196]", "hdr_data[197]", "hdr_data[198]", "hdr_data[199]", "hdr_data[200]", "hdr_data[201]", "hdr_data[202]", "hdr_data[203]", "hdr_data[204]", "hdr_data[205]", "hdr_data[206]", "hdr_data[207]", "hdr_data[208]", "hdr_data[209]", "hdr_data[210]", "hdr_data[211]", "hdr_data[212]", "hdr_data[213]", "hdr_data[214]", "hdr_data[215]", "hdr_data[216]", "hdr_data[217]", "hdr_data[218]", "hdr_data[219]", "hdr_data[220]", "hdr_data[221]", "hdr_data[222]", "hdr_data[223]"]
reason = "reserved bits of the header word, always 0 (interface, header word)"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words, decoded on address bits 11 to 2"

[[allow]]
what = "unread_input"
names = ["apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "the widest writable register, the quantum, has 18 bits"

[[allow]]
what = "unread_input"
names = ["win_data[34]", "win_data[35]", "win_data[36]", "win_data[37]", "win_data[38]", "win_data[39]", "win_data[40]", "win_data[41]", "win_data[42]", "win_data[43]", "win_data[44]", "win_data[45]", "win_data[46]", "win_data[47]"]
reason = "reserved bits of the window update (interface, window port)"

[[allow]]
what = "unread_input"
names = ["rel_data[21]", "rel_data[22]", "rel_data[23]"]
reason = "reserved bits of the release (interface, release port)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first_stage", "u_apb_reset_sync.second_stage", "u_apb_reset_clk_sync.first_stage", "u_apb_reset_clk_sync.second_stage"]
modes = ["func"]
reason = "the APB reset is asserted asynchronously and released through a two-flop synchronizer on pclk, and through one on clk whose output the handshake and the power-on condition take only through two more flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.request", "u_handshake.acknowledge", "u_context.core_ready", "u_context.generation", "u_idle.awake"]
reason = "the configuration request and acknowledge levels, and the core status bits read over APB, each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.held_write", "u_handshake.held_address", "u_handshake.held_conn", "u_handshake.held_wdata"]
reason = "held in pclk registers while the request is high, and taken on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_handshake.response_rdata_held", "u_handshake.response_error_held"]
reason = "held in clk registers while the acknowledge is high, and taken on pclk only after the synchronized acknowledge"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
