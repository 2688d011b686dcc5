# Simulator of the unknown-value check
#
# Runs are four-state unless told otherwise, and the bench's $error or $fatal ends a run with exit 1.
XCHECK_SEED = 1
XCHECK_PLUSARGS =
XCHECK_SIM = poppy sim --top xcheck_tb --seed $(XCHECK_SEED) --threads 4 --build-threads 4 $(XCHECK_PLUSARGS)

# Registers start at 0 in place of unknown, for the run that the bench must refuse
XCHECK_REGISTERS_AT_ZERO = --x-initial 0
