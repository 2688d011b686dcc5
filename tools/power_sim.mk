# Simulator and router commands of the idle-power check (scripts/power_share.py). The script fills the fields
# in braces.

# Gate-level run of the bench on the final netlist. Registers without reset start at random values and
# memories and other variables at 0, so that no net stays unknown through the measurement window.
POWER_SIM = poppy sim -f {files} --top {bench} --top {window} --seed 1 -nospecify -initreg random:1 --x-initial 0 \
  --threads 4 --build-threads 4

# Switching activity of the hub's nets from the window's start to the end of the run, as SAIF
POWER_SIM_ACTIVITY = --activity {activity} --activity-scope {scope} --activity-from {begin_ps}

POWER_LAYOUT = laypnr -exit -no_splash -threads 4
