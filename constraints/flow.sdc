# Layout constraints

# Time the layout in the functional mode. Paths are relative to the project
# root, where the flow and sign-off both run.
source constraints/clocks_func.sdc
source constraints/derates.sdc
source constraints/interfaces.sdc
source constraints/crossings.sdc
