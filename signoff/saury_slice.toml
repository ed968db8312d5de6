# Saury-MW slice partition
include = ["signoff/saury_slice.limits.toml", "signoff/saury_slice.sources.toml"]
design = "designs/saury_slice.json"

[files]
synth = "build/saury_slice/1_synth.v"
odb = "build/saury_slice/6_final.odb"
gds = "build/saury_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/saury_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/saury_slice_shift.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Partition port budgets: 0.70 ns of outside delay each way, which leaves the
# top 60% of the period for a route of up to 300 um.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

# Constant outputs and unread inputs of the planned port list
[[allow]]
what = "constant_output"
names = ["ar_entry[3]", "ar_entry[4]", "ar_len[4]", "ar_len[5]", "ar_len[6]", "ar_len[7]"]
reason = "entries stay below the eight of the tracker and a burst has at most 16 beats; the top reads neither"

[[allow]]
what = "constant_output"
names = ["evt_hit[1]", "evt_miss[1]", "evt_prefetch[1]", "evt_replay[1]", "evt_fill_error[1]", "evt_empty[1]"]
reason = "only drops can count two in one cycle; the top reads bit 0 of the other events"

[[allow]]
what = "unread_input"
names = ["fill_resp[0]"]
reason = "only bit 1 of the AXI response tells an error (SLVERR or DECERR)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset comes registered from the top, which bypasses its synchronizers in test mode; the port stays for the planned port list"
