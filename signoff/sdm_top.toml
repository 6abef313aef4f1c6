include = ["signoff/sdm_top.limits.toml", "signoff/sdm_top_power.toml"]
design = "designs/sdm_top.json"
patience = 4

# A placed database can stand in for the routed one while working:
# signoff run ... -D odb=build/top/4_place.odb --only structure
[vars]
odb = "build/top/final.odb"
views = "build/mapbank/views"

[files]
synth = "build/top/results/1_synth.v"
odb = "$odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sdm_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sdm_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The hardened partition; its views are written by make mapbank-views
[[macro]]
name = "sdm_mapbank"
lef = "$views/sdm_mapbank.lef"
gds = "build/mapbank/final.gds"
lib = { slow = "$views/sdm_mapbank_slow.lib", typical = "$views/sdm_mapbank_typical.lib", fast = "$views/sdm_mapbank_fast.lib" }

# Scan flops are swapped in and stitched after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# APB inputs that the slave never reads
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word aligned, and a transfer is taken up on psel in either phase, so penable adds nothing"

# ----------------------------------------------------------------------------
# Crossings between clk and pclk, and the asynchronous resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["core_ready", "u_apb.ack", "u_apb.busy", "u_apb.req"]
reason = "request, acknowledge and busy levels of the four-phase handshake, and the core's ready level, each through a two-stage sdm_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta"]
modes = ["func", "shift"]
reason = "rst_n is asserted asynchronously and released through the core's reset synchronizer; in shift the scan multiplexer of the first stage selects the chain while scan_en is 1, and in a capture cycle rst_n reaches the same two stages"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.meta"]
modes = ["func", "shift"]
reason = "presetn is asserted asynchronously and released through the APB side's reset synchronizer; in shift the scan multiplexer of the first stage selects the chain while scan_en is 1, and in a capture cycle presetn reaches the same two stages"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write", "u_apb.req_entry", "u_apb.req_index"]
reason = "command held stable by the APB side from before req rises until ack falls; the core takes it when the synchronized req starts a command"

[[crossing]]
scheme = "qualified"
from = ["u_apb.resp_data", "u_apb.resp_err"]
reason = "response held by the core while ack is high; the APB side takes it when the synchronized ack arrives"

# The func SDC makes scan_in[0] to scan_in[15] setup-false, which makes them
# asynchronous inputs in func. Run signoff_top_3 found them unlisted.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "test inputs: in func scan_en = 0, and sdm_mapbank leaves scan_in unread, so no register captures them; flow/sdc/sdm_top.sdc makes their setup false in func for that reason and times them in shift at its 10 ns period"

# Tracker arms that no legal input reaches. Each text names a whole line, so
# the line's covered arm leaves the count as well.
[[coverage.exclude]]
module = "sdm_tracker"
text = ["shift_a = (alpha > 4'd8) ? 4'd8 : alpha;"]
reason = "ALPHA stores every value above 8 as 8 and reaches the tracker only through registers, so alpha never exceeds 8"

[[coverage.exclude]]
module = "sdm_tracker"
text = ["if (saturate_5) begin"]
reason = "the new noise is a weighted mean of the stored noise and the error, both at most the largest F16 value of 2047 x 2^31, so its rounding never carries past exponent 31"
