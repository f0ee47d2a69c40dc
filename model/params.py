"""Sizing and solver constants"""

import math
import re
from pathlib import Path

# Read TAPS from the RTL header so that both sides share one value
HEADER = Path(__file__).resolve().parent.parent / "rtl" / "ics_params.vh"
TAPS = int(re.search(r"localparam\s+integer\s+TAPS\s*=\s*(\d+)\s*;", HEADER.read_text()).group(1))

# Derived sizes
LAGS = 8 * TAPS - 2
BRANCH_LAGS = 4 * TAPS - 1
VISITS = 1 << int(math.log2(1536 // LAGS))
RSHIFT = int(math.log2(VISITS)) + 7

# Block and slot
SLOT_CYCLES = 6
BLOCK_SAMPLES = 256
FRAME_BLOCK_POSITION = BLOCK_SAMPLES - 2

# Bulk delay range
DELAY_MIN = 4
DELAY_MAX = 512

# Solver
STEP_MAX = 14
UPDATES_DEFAULT = 8
UPDATES_IN_TIME = 8
UPDATES_OVERRUN = 40
DIAG_LOAD_SHIFT = 3
BETA_SHIFT = 3

# Word widths
RX_BITS = 12
OUT_BITS = 14
EST_BITS = 16
COEF_BITS = 16
SUM_BITS = 35
RESIDUAL_BITS = 32
MANTISSA_BITS = 14

# clk edges from the one that samples an rx strobe to the one that loads its output
OUTPUT_LOAD_EDGES = 3

# Reset and memory timing, in clk cycles
SWEEP_MIN = 256
SWEEP_MAX = 270

# BIST, in clk edges from the one at which BUSY rises, which is two after the sample edge of the start
BIST_START_EDGES = 2
BIST_CYCLES = 2587
BIST_SWEEP_CYCLES = 256

# Broadcast of a block without a solve, in clk edges after the one that samples the rx strobe of sample 0
BROADCAST_SWAP = 61

# Paths in instance order, (transmit, receive)
PATHS = ((0, 0), (1, 0), (0, 1), (1, 1))
