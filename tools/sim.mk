# Simulator command line for scripts/run_bench.py
# {files} is the file list, {top} the bench top and {args} the plusargs of one run.
SIM_CMD ?= poppy sim --timescale 1ns/1ps -f {files} --top {top} {args}
export SIM_CMD
