include = ["signoff/sdm_mapbank.limits.toml", "signoff/sdm_mapbank_power.toml"]
design = "designs/sdm_mapbank.json"

# A placed database can stand in for the routed one while working:
# signoff run ... -D odb=build/mapbank/4_place.odb --only structure
[vars]
odb = "build/mapbank/final.odb"
gds = "build/mapbank/final.gds"

[files]
synth = "build/mapbank/synth/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/sdm_mapbank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/sdm_mapbank.sdc", "flow/sdc/sdm_mapbank_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Port budgets: the partition spends at most 40% of the period between a pin
# and its port register, so 60% lies outside. In shift the test ports do the
# same, since the top's own test ports take 30% and its route to the south
# edge comes on top. In func the top gates the scan outputs with scan_en, and
# the test ports keep the top's 30%.
[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan flops are swapped in and stitched after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Inputs that the partition carries but never reads
[[allow]]
what = "unread_input"
names = ["dsp_cell[43]", "dsp_cell[44]", "dsp_cell[45]", "dsp_cell[46]", "dsp_cell[47]"]
reason = "the cell's first flag (bit 43) and reserved bits 47:44 are carried but not used by the demapper"

[[allow]]
what = "unread_input"
names = ["lke_entry[32]", "lke_entry[33]", "lke_entry[34]", "lke_entry[35]", "lke_entry[36]", "lke_entry[37]", "lke_entry[38]", "lke_entry[39]", "lke_entry[40]", "lke_entry[41]", "lke_entry[42]", "lke_entry[43]", "lke_entry[44]", "lke_entry[45]", "lke_entry[46]", "lke_entry[47]"]
reason = "a looked-up entry's noise field (bits 47:32) serves only the bank's tracker; the lane uses the channel estimate and the scale"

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

# Registers that synthesis moved
[[retimed]]
registers = ["u_bank.u_rmw.chan*", "u_bank.u_rmw.u_chan_power.*", "u_bank.u_wbuf.g_slot*.data*"]
reason = "synthesis merges and renames registers of the channel-estimate delay line, the channel-power products and the write buffer's data, so about 350 of them have no partner of the same name in the RTL; the final netlist is proved equal to the synthesized one"
