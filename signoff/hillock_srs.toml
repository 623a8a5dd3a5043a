include = ["signoff/hillock_srs.limits.toml", "signoff/hillock_srs.power.toml"]
design = "design.json"

# The tester drives the four shift clocks from one source, a quarter period
# apart.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[files]
synth = "build/hillock_srs/synth.v"
def = "build/hillock_srs/final.def"
gds = "build/hillock_srs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hillock_srs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hillock_srs_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hillock_srs_bist.sdc"]

# PORT BUDGETS OUTSIDE THE SPECIFICATION'S MODES
# Outside shift, scan_out has no reader and keeps a tenth of the core period
# outside, so that it is timed with no exception.
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_pct = [0.0, 10.0]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "srs_partition"
lef = "build/srs_partition/srs_partition.lef"
gds = "build/srs_partition/final.gds"
lib = { slow = "build/srs_partition/srs_partition_ss.lib", typical = "build/srs_partition/srs_partition_tt.lib", fast = "build/srs_partition/srs_partition_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# CROSSINGS
# Resets assert asynchronously and are released through two flops.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_n", "u_core_reset_sync.rst_sync_n"]
reason = "core reset, released by srs_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.meta_n", "u_fabric_reset_sync.rst_sync_n"]
reason = "fabric reset, released by srs_reset_sync on hclk"

[[crossing]]
scheme = "reset"
from = ["group_rst_n[3]"]
reason = "the core's synchronized reset, carried into the fabric tree through the bridge's own synchronizer"

# The bridge and the register block pass a four-phase request and
# acknowledge, each level through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_csr.ack"]
reason = "four-phase handshake levels between hclk and clk"

# Address, size, direction and write data are held by the bridge from the
# request until the acknowledge is seen, and the read data and error by the
# register block until the request falls.
[[crossing]]
scheme = "qualified"
from = ["u_bridge.addr", "u_bridge.size", "u_bridge.write", "u_bridge.wdata"]
reason = "held while u_bridge.req is high; the register block samples them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.rdata", "u_csr.err"]
reason = "held while u_csr.ack is high; the bridge samples them only after its synchronized acknowledge rises"

# In shift every flop loads SI, so the functional inputs reach only D pins
# that nothing captures while scan_en is high.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["ing_valid", "ing_desc0", "ing_desc1", "deq_req_valid", "deq_req_port0", "deq_req_port1", "hsel", "haddr", "htrans[1]", "hwrite", "hsize", "hwdata", "hready"]
reason = "functional inputs are false paths in shift, where every flop loads SI"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain steps from one tree to another: between the fabric and core trees of group 3, and from a group's flops into the tail that balances it"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave tells a transfer by htrans[1] alone (NONSEQ and SEQ alike, IDLE and BUSY ignored), and no writable register has a bit above 27"

# FAULTS
# A clear of CREDIT_STALL that wins over a set in the same core cycle must
# fail the credit-stall run itself, not any other run.
[[fault]]
patch = "tests/faults/credit_stall_clear_wins.patch"
fails = "bench:run/test=long,credit_stall"
