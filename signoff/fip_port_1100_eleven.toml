# mutants and coverage of the 1100 MHz grade on the eleven bench runs that
# pass at its clock. core_tx_resets fails there (design review J1), and
# sign-off runs neither check while a run fails. the grade's own
# configuration still runs all twelve in every other check.
include = "signoff/fip_port_1100.limits.toml"
design = "build/fip_port_1100/eleven_runs.json"
patience = 2

[files]
synth = "build/fip_port_1100/synth/fip_port.v"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after the first global placement"
