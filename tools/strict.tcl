# Runs a flow script under --no-guess. The run ends on the placement, supply
# and constraint checks; hold and pulse widths wait for the clock tree.
check_run {placement power_grid timed}
source $::env(STRICT_SCRIPT)
