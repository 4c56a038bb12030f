# mfib sign-off configuration
include = "signoff/mfib.limits.toml"
design = "designs/mfib.json"
patience = 3

# The slice's views: the final ones by default, the early ones from its placed
# database for --early (-D views=build/mfib_slice/views_placed). The top's
# final database: build/mfib by default; the ECO's parasitics are extracted
# from the database before it, filled in a folder of its own
# (-D final=build/mfib/eco_input, flow/top.mk).
[vars]
views = "build/mfib_slice/views"
final = "build/mfib"

[files]
synth = "build/mfib/synth/1_synth.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/mfib/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mfib/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mfib/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mfib/mbist.sdc"]

# Scan ports outside shift: nothing samples them, and they keep the 40% share
# of the period that they have in shift.
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# the hardened slice and the SRAMs inside it
[[macro]]
name = "mfib_slice"
lef = "$views/mfib_slice.lef"
gds = "build/mfib_slice/6_final.gds"
lib = { slow = "$views/mfib_slice_slow.lib", typical = "$views/mfib_slice_typical.lib", fast = "$views/mfib_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# scan, added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops before placement; the RTL runs each scan_in through its three slice chains and ties scan_out low, and stitching after placement adds the top flops ahead of scan_out"

# asynchronous inputs and clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset from outside, sampled by the clock controller's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "the tester holds rst_n high in test modes"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "the IEEE 1149.1 TAP reset, asynchronous to TCK, resets the TAP's own registers directly; it is released with TMS high, so the TAP stays in Test-Logic-Reset whichever TCK edge first sees the release and no register changes on that edge"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = [
  "req_valid", "req_data",
  "u_request.request[64]", "u_request.request[65]", "u_request.request[66]", "u_request.request[67]",
  "u_request.request[68]", "u_request.request[69]", "u_request.request[70]", "u_request.request[71]",
  "u_request.request[72]", "u_request.request[73]", "u_request.request[74]", "u_request.request[75]",
  "u_request.request[76]", "u_request.request[77]", "u_request.request[78]", "u_request.request[79]",
  "u_request.request[80]", "u_request.request[81]", "u_request.request[82]", "u_request.request[83]",
  "u_request.request[84]", "u_request.request[85]", "u_request.request[86]", "u_request.request[87]",
  "u_request.request[88]", "u_request.request[89]", "u_request.request[90]", "u_request.request[91]",
  "u_request.request[92]", "u_request.request[93]", "u_request.request[94]", "u_request.request[95]",
  "u_result.rsp_valid", "u_result.rsp_data",
]
reason = "in shift every core register runs on scan_clk through the clock controller, whose clk branch stays gated off for the whole shift; the request and result ports and scan_out are timed against scan_clk, and with scan_en high the registers take their scan inputs, not req_data. Stitching ends top chain c on u_request.request[64 + c] and fails if it cannot, so these 32 bits are the only core registers that drive a scan_out"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.*"]
to = ["u_clock_controller.u_sync_test_mode.*", "u_clock_controller.u_sync_two_pulse.*", "u_mbist_sequencer.u_sync_start.*", "u_mbist_sequencer.u_sync_tap_active.*"]
reason = "TAP data registers and the TAP reset level into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_sequencer.*"]
to = ["u_tap.u_sync_done.*", "u_tap.u_sync_aborted.*"]
reason = "MBIST done and aborted into TCK"

[[crossing]]
scheme = "qualified"
from = [
  "u_mbist_sequencer.pass",
  "g_slice[0].u_slice.mbist_fail", "g_slice[0].u_slice.mbist_fail_addr",
  "g_slice[1].u_slice.mbist_fail", "g_slice[1].u_slice.mbist_fail_addr",
  "g_slice[2].u_slice.mbist_fail", "g_slice[2].u_slice.mbist_fail_addr",
  "g_slice[3].u_slice.mbist_fail", "g_slice[3].u_slice.mbist_fail_addr",
  "g_slice[4].u_slice.mbist_fail", "g_slice[4].u_slice.mbist_fail_addr",
  "g_slice[5].u_slice.mbist_fail", "g_slice[5].u_slice.mbist_fail_addr",
]
to = ["u_tap.dr_shift*"]
reason = "pass and the records, which are the slices' mbist_fail and mbist_fail_addr outputs straight from their comparator registers, are captured only while the synchronized done is high, and hold still from the edge that sets done"

# result bits that both response formats hold at zero
[[allow]]
what = "constant_output"
names = ["rsp_data[56]", "rsp_data[59]", "rsp_data[60]"]
reason = "zero in both response formats of the interface description: bits 60 and 56 are zero fields, and bit 59 is the top bit of the configuration response's kind field, whose values are 1 to 3"
