# Boundary budgets: share of the period taken outside the partition, from the top's wires
# between the partition's inner edge and the feeders and tree stages at the center

# Bank words and control come from the feeders and the sequencer across the center
[[timing.port]]
name = ["bank_rd_*", "ctl_*"]
modes = ["func", "shift"]
input_pct = [0.0, 55.0]

# Broadcast comes from the register stage at the center's edge
[[timing.port]]
name = ["bcast_*"]
modes = ["func", "shift"]
input_pct = [0.0, 45.0]

# Write-back words go to the feeders across the center
[[timing.port]]
name = ["bank_wr_*"]
modes = ["func", "shift"]
output_pct = [0.0, 55.0]

# Partials go to the first tree levels at the center's edge
[[timing.port]]
name = ["part_*"]
modes = ["func", "shift"]
output_pct = [0.0, 45.0]

# Reset, scan and the tied slice number
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.0

# The bench builds the whole engine around the partition, so its SRAMs need their models
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Mux-D scan flops are swapped in after the floorplan and stitched by location after placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is added to the placed design, not by synthesis"

# A load takes element r mod 8 of the word into buffer r mod 2, so the top bit of the four-bit
# reflector field selects nothing.
[[allow]]
what = "unread_input"
names = ["bank_rd_tag[6]"]
reason = "the reflector field's top bit is not needed to pick the element or the buffer"

[files]
synth = "build/flow/tqr_slice/1_synth.v"
def = "build/flow/tqr_slice/8_final.def"
gds = "build/flow/tqr_slice/8_final.gds"
