# Simulator commands of the project checks

# Four-state run, compiled and started at once, with the cells' timing off
# The simulator exits non-zero on $fatal, and the checks read their own pass
# line besides, so that a run that stops early never passes.
CHECK_SIM = poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify
