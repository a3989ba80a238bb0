# Jhansi-PPE core, one flat level, 1 GHz grade
#
# A drop-in for the 900 MHz grade: the same RTL, macros, outline, pins, port
# budgets in ns and modes, with the core clock at 1.0 ns. It builds with
# make GRADE=1ghz into build/1ghz.

include = ["signoff/jhansi_ppe_1ghz.limits.toml", "signoff/jhansi_ppe.common.toml", "flow/jhansi_ppe.power_sources.toml"]
design = "design_1ghz.json"

[files]
synth = "build/1ghz/synth/jhansi_ppe.v"
def = "build/1ghz/layout/jhansi_ppe_final.def"
gds = "build/1ghz/layout/jhansi_ppe_final.gds"

[power]
workload = "test=full_load"

# Bump feed points, committed from the floorplan's own copy
[[rebuilt]]
committed = "flow/jhansi_ppe.power_sources.toml"
built = "build/1ghz/layout/jhansi_ppe.power_sources.toml"

# Modes. The clock constraints of func and mbist take the core clock's period
# in ps from CLK_PERIOD_PS; shift mode has its own 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/clocks_func.sdc", "constraints/derates.sdc", "constraints/interfaces.sdc", "constraints/crossings.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/clocks_shift.sdc", "constraints/derates.sdc", "constraints/interfaces.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/clocks_mbist.sdc", "constraints/derates.sdc", "constraints/interfaces.sdc", "constraints/crossings.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

# The drop-in, proved by the sign-off itself: the ports, pin shapes, pin order
# on each edge and the die and core outline are those of the 900 MHz grade's
# routed layout, so an integrator can place either grade in the same slot.
# The cells, the clock tree and the routing are the grade's own.
[frozen]
start = "build/layout/jhansi_ppe_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a drop-in for the 900 MHz block: same ports, pins, pin order and outline"

# Planted faults. The map ring's tail wraps one entry early: only the ring
# cases catch it, and they run in the own ring runs, because the bench's
# twelve runs leave none free for them.
[[fault]]
patch = "tests/faults/ring_tail_early.patch"
command = "make GRADE=1ghz sim-ring"
says = "failed in"

# The TAP reset leaves a start that waits behind a BIST run pending: the
# TAP reset bench reads MBIST_STAT done after a reset with a start waiting.
[[fault]]
patch = "tests/faults/tap_pending_reset.patch"
command = "make GRADE=1ghz sim-tap-reset"
says = "a run began without a start"
