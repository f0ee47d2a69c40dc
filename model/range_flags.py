"""Cancelled-output range flags"""

from fixed import to_unsigned
from params import OUT_BITS


def out_of_range(value):
    """True where bits 13 and 12 of a cancelled value differ (4096 or more, or below -4096)."""
    word = to_unsigned(value, OUT_BITS)
    return bool((word >> (OUT_BITS - 1) ^ word >> (OUT_BITS - 2)) & 1)


class RangeFlags:
    """OUT_RANGE0 and OUT_RANGE1. A flag is 0, 1, or None where no single outcome is known."""

    def __init__(self):
        self.flags = [0, 0]
        self.loads = []

    def load(self, edge, branch, outcome):
        """Output registers of a branch loaded at edge; outcome True sets the flag and None may set it."""
        self.loads.append((edge, branch, outcome))

    @staticmethod
    def _apply(flags, loads):
        for _, branch, outcome in loads:
            if outcome is True:
                flags[branch] = 1
            elif flags[branch] != 1:
                flags[branch] = None

    def seen(self, edge):
        """Flags as an access sampled at edge sees them, set by loads at earlier edges."""
        flags = list(self.flags)
        self._apply(flags, [load for load in self.loads if load[0] < edge])
        return flags

    def after_clear(self, edge, bits, horizon):
        """Flags after a clear of bits at edge, with every load before horizon applied."""
        flags = self.seen(edge)
        for branch in (0, 1):
            if bits >> branch & 1:
                flags[branch] = 0

        # A load at the clearing edge sets the flag after the clear
        self._apply(flags, [load for load in self.loads if edge <= load[0] < horizon])
        return flags

    def settle(self, edge):
        """Apply the loads before edge, which no later access can see otherwise."""
        self.flags = self.seen(edge)
        self.loads = [load for load in self.loads if load[0] >= edge]

    def clear(self, edge, bits):
        self.flags = self.after_clear(edge, bits, edge)
        self.loads = [load for load in self.loads if load[0] >= edge]
