# Jhansi-PPE core, one flat level, 900 MHz grade

include = ["signoff/jhansi_ppe.limits.toml", "signoff/jhansi_ppe.common.toml", "flow/jhansi_ppe.power_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/jhansi_ppe.v"
def = "build/layout/jhansi_ppe_final.def"
gds = "build/layout/jhansi_ppe_final.gds"

[power]
workload = "test=full_load"

# Bump feed points, committed from the floorplan's own copy
[[rebuilt]]
committed = "flow/jhansi_ppe.power_sources.toml"
built = "build/layout/jhansi_ppe.power_sources.toml"

# Modes. The clock constraints of func and mbist take the core clock's period
# in ps from CLK_PERIOD_PS; shift mode has its own 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc", "constraints/derates.sdc", "constraints/interfaces.sdc", "constraints/crossings.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/derates.sdc", "constraints/interfaces.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/clocks_mbist.sdc", "constraints/derates.sdc", "constraints/interfaces.sdc", "constraints/crossings.sdc"]
vars = { CLK_PERIOD_PS = "1111" }

# Memories, crossings, structure and scan: signoff/jhansi_ppe.common.toml

# Planted faults. The map ring's tail wraps one entry early: only the ring
# cases catch it, and they run in the own ring runs, because the bench's
# twelve runs leave none free for them.
[[fault]]
patch = "tests/faults/ring_tail_early.patch"
command = "make sim-ring"
says = "failed in"

# The TAP reset leaves a start that waits behind a BIST run pending: the
# TAP reset bench reads MBIST_STAT done after a reset with a start waiting.
[[fault]]
patch = "tests/faults/tap_pending_reset.patch"
command = "make sim-tap-reset"
says = "a run began without a start"
