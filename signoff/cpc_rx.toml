# cpc_rx, flat, one level
include = ["signoff/cpc_rx.limits.toml", "signoff/cpc_rx.power.toml", "signoff/cpc_rx.common.toml"]

[files]
synth = "build/cpc_rx/1_synth.v"
odb = "build/cpc_rx/6_final.odb"
gds = "build/cpc_rx/6_final.gds"

# Faults of the TPC hold logic
[[fault]]
patch = "faults/hold_code_on_bit_2.patch"
fails = "bench"

[[fault]]
patch = "faults/hold_in_first_slot.patch"
fails = "bench"

[[fault]]
patch = "faults/hold_when_detected.patch"
fails = "bench"

[[fault]]
patch = "faults/tpc_hold_any_register.patch"
fails = "bench"

[[fault]]
patch = "faults/tpc_hold_from_bit_9.patch"
fails = "bench"

[[fault]]
patch = "faults/tpc_hold_in_register_0.patch"
fails = "bench"

[[fault]]
patch = "faults/tpc_hold_never_cleared.patch"
fails = "bench"

[[fault]]
patch = "faults/tpc_hold_not_reset.patch"
fails = "bench"

[[fault]]
patch = "faults/tpc_hold_status_clear.patch"
fails = "bench"

[[fault]]
patch = "faults/tpc_hold_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "faults/tpc_hold_stuck_1.patch"
fails = "bench"

# Clock gates of seldom loaded registers, enable stuck
[[fault]]
patch = "faults/flag_gate_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "faults/flag_gate_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "faults/energy_gate_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "faults/energy_gate_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "faults/noise_sum_gate_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "faults/noise_sum_gate_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "faults/ram_data_gate_stuck_0.patch"
fails = "bench"

[[fault]]
patch = "faults/ram_data_gate_stuck_1.patch"
fails = "bench"

[[fault]]
patch = "faults/window_write_gate_stuck_0.patch"
fails = "bench"

# The tracker's rejected delays on their way to the counter, reset lost:
# the realign run's core reset in that cycle leaves them counted
[[fault]]
patch = "faults/moves_rejected_not_reset.patch"
fails = "bench"
