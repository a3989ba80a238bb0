# Jhansi-PPE core with the byte-swap ECO, 900 MHz grade

include = ["signoff/jhansi_ppe_bswap.limits.toml", "signoff/jhansi_ppe.common.toml", "flow/jhansi_ppe.power_sources.toml"]

# The patched copy of the sources that make writes under build/eco/src
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/jhansi_ppe.v"
def = "build/eco/layout/jhansi_ppe_final.def"
gds = "build/eco/layout/jhansi_ppe_final.gds"

[power]
workload = "test=full_load"

# Bump feed points, committed from the base floorplan's own copy, which the
# ECO leaves as it is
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

# The change is made in metal alone on the base's routed layout: the cells,
# fill and clock tree of the base layers, the pins and the outline stay.
[frozen]
start = "build/layout/jhansi_ppe_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "the byte swap is a metal-only ECO on the 900 MHz base, wired from the spare cells already in its base layers"

# Memories, crossings, structure and scan: signoff/jhansi_ppe.common.toml

# Planted faults. The map ring's tail wraps one entry early: only the wrap
# cases of the copy's random run catch it.
[[fault]]
patch = "tests/faults/ring_tail_early.patch"
build = "make eco-src"
fails = "bench:run/test=random"

# The TAP reset leaves a start that waits behind a BIST run pending: the
# TAP reset bench reads MBIST_STAT done after a reset with a start waiting.
[[fault]]
patch = "tests/faults/tap_pending_reset.patch"
build = "make eco-src"
command = "make sim-tap-reset SIM_DESIGN=build/eco/src/design.json"
says = "a run began without a start"
