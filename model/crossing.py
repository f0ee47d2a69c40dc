"""Testbench clocks and the access crossing"""

# Clock edges of the testbench at its default period, in ps. Cycle c of a case is sampled by the rising
# clk edge at CLK_RISE + CLK_PERIOD * (c + ORIGIN_EDGES).
CLK_PERIOD = 7233
CLK_RISE = 3617
PCLK_PERIOD = 20000
PCLK_FALL = 13100
ORIGIN_EDGES = 324

# Closest approach of P to a clk edge for which the specification gives the sample edge
MARGIN = 300

# Rising clk edges from P to the sample edge
SAMPLE_EDGES = 3


class TimingError(Exception):
    """An APB event starts in the instant of a falling clk edge, where the order of the two is not defined."""


def clk_rise(cycle):
    return CLK_RISE + CLK_PERIOD * (cycle + ORIGIN_EDGES)


def clk_fall(cycle):
    return CLK_PERIOD * (cycle + ORIGIN_EDGES + 1)


def next_pclk_fall(time):
    """First falling pclk edge after time."""
    count = (time - PCLK_FALL) // PCLK_PERIOD + 1
    return PCLK_FALL + PCLK_PERIOD * count


def rising_pclk_after(time):
    """First rising pclk edge after time."""
    return next_pclk_fall(time + PCLK_PERIOD // 2) - PCLK_PERIOD // 2


def next_clk_rise(time):
    """Cycle of the first rising clk edge after time."""
    edges = (time - CLK_RISE) // CLK_PERIOD + 1
    return edges - ORIGIN_EDGES


def distance(time, first, period):
    offset = (time - first) % period
    return min(offset, period - offset)


def access_phase(cycle):
    """Time of P, the rising pclk edge that samples the first access cycle of an event due at cycle."""
    # The bench starts the setup phase at the first falling pclk edge after the falling clk edge of the cycle
    fall = clk_fall(cycle)
    if distance(fall, PCLK_FALL, PCLK_PERIOD) == 0:
        raise TimingError(f"the APB event at cycle {cycle} falls due in the instant of a falling pclk edge")
    return rising_pclk_after(next_pclk_fall(fall)) + PCLK_PERIOD


def sample_edge(cycle):
    """Sample edge of an event due at cycle on an idle bus, and whether it keeps the margin to clk."""
    phase = access_phase(cycle)
    return next_clk_rise(phase) + SAMPLE_EDGES - 1, distance(phase, CLK_RISE, CLK_PERIOD) >= MARGIN
