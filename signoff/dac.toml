include = ["signoff/dac.limits.toml", "signoff/dac.bumps.toml"]
design = "design.json"
patience = 4

[vars]
odb = "build/dac/6_final.odb"

[files]
synth = "build/dac/1_synth.v"
odb = "$odb"
gds = "build/dac/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/dac.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/dac.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis"

[[allow]]
what = "constant_output"
names = ["axi_arid", "axi_arburst", "axi_arcache", "axi_arprot", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "fixed AXI fields of the interface: one ID, INCR bursts of at most two beats, fixed cache and protection attributes, reads aligned to 8 bytes"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "EXOKAY and OKAY are both taken as a good beat; only rresp[1] marks an error"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.sync_meta"]
modes = ["func"]
reason = "core reset port into its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core_reset_sample.sample"]
modes = ["func"]
reason = "one flip-flop beside the core reset synchronizer samples the port for the axi_arvalid gate alone, an edge ahead of the synchronized reset, so that a reset that the fabric, which shares rst_n, samples low at one edge only never leaves a read offered to it out of reset; rst_n stays low for at least two clk periods (interface document, Resets), so when it falls the metastability of this flip-flop reaches only axi_arvalid, which the fabric samples at the next edge while rst_n still holds it in reset, and when it rises the synchronized reset holds the gate low"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.sync_meta"]
modes = ["func"]
reason = "ring reset port into its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_reset_flag", "u_ring.ring_reset_flag", "u_ring.u_core_flag_sync.data_out", "u_ring.u_ring_flag_sync.data_out", "u_ring.u_answer_fifo.read_gray", "u_ring.u_answer_fifo.write_gray", "u_ring.u_answer_fifo.read_binary[2]", "u_ring.u_request_fifo.read_gray", "u_ring.u_request_fifo.write_gray", "u_ring.u_request_fifo.read_binary[2]"]
reason = "Gray-coded FIFO pointers (the top binary bit is the Gray top bit, merged by synthesis) and the reset flags and their echoes, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_request_fifo.g_entry[*].word", "u_ring.u_answer_fifo.g_entry[*].word"]
reason = "FIFO words, written in the source domain and read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "static"
from = ["ring_id"]
reason = "tied at the SoC level and unchanged while the ring is out of reset"

# hand-off views, written by make views and committed under views/
[[rebuilt]]
committed = "views/dac.lef"
built = "build/views/dac.lef"

[[rebuilt]]
committed = "views/dac_*.lib"
built = "build/views/dac_*.lib"
