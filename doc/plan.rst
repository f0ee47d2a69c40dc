Fairhope-ICS implementation plan
================================

Fairhope-ICS removes the transmit leakage of a two-antenna on-frequency
repeater. Each receive branch r picks up both transmit branches t, so four
adaptive complex FIR filters, one per path t to r, estimate the leakage, and
both estimates of a branch are subtracted from its receive stream. A
recursive least-squares solver, run by dichotomous coordinate descent (DCD)
with shifts and adds only, keeps the filters matched to the channel. The block
is built in IHP SG13G2 for a 138.24 MHz sample clock, with about 86,000 placed
cells and nine SRAMs.

This document is the specification that the RTL and the reference model
follow. What software and a testbench see at the ports and registers is in
the interface specification (``doc/interface.rst``). Where the two differ,
the interface specification wins for port behaviour and this one for
internal structure.

Levels
------

============  ==========  ==============================================  ===========================================
Level         Module      Instances                                       Memories
============  ==========  ==============================================  ===========================================
partition     ics_path    u_path_00, u_path_10, u_path_01, u_path_11      RM_IHPSG13_1P_256x48_c2_bm_bist (u_delay_ram)
top           ics_top     one                                             four RM_IHPSG13_2P_256x32_c2_bm_bist,
                                                                          one RM_IHPSG13_1P_64x64_c2_bm_bist
============  ==========  ==============================================  ===========================================

An instance name gives the transmit index first and the receive index
second, so u_path_10 estimates transmit 1 into receive 0. The partition is
hardened once and placed four times. The sizing parameter TAPS (6, 12 or 18)
is set once in ``rtl/ics_params.vh``, which both levels include, and the top
instantiates ics_path without a parameter override. Every filter and every
correlator has TAPS/6 complex multipliers, each serving six taps in the six
cycles of a sample.

Derived sizes, all set in ``rtl/ics_params.vh``:

=====================  =======================  ====  ====  ====
Name                   Rule                     T=6   T=12  T=18
=====================  =======================  ====  ====  ====
MULTS                  TAPS/6                   1     2     3
LAGS                   8*TAPS-2                 46    94    142
VISITS                 largest power of two     32    16    8
                       with VISITS*LAGS <= 1536
RSHIFT                 log2(VISITS)+7           12    11    10
=====================  =======================  ====  ====  ====

Clocks, modes and resets
------------------------

=====  ============  =========  ==========  ==================================
Clock  Port          Frequency  Period      Relation
=====  ============  =========  ==========  ==================================
clk    clk           138.24 MHz 7.233 ns    sample clock, six cycles a sample
pclk   pclk          50 MHz     20 ns       asynchronous to clk
shift  clk and pclk  25 MHz     40 ns       both ports in mode shift
=====  ============  =========  ==========  ==================================

In mode func, scan_en and test_mode are 0. In mode shift both are 1, and the
two clock ports carry the 25 MHz tester clock, still named clk and pclk.
Chains never mix clock domains, so no lockup latches are needed.

rst_n is the main reset and presetn resets the APB slave only. Both assert
asynchronously and are released through two-flop synchronizers in their own
domain (rst_n into clk and into pclk, presetn into pclk). The two handshakes
that cross to the sample domain, bus side included, are reset by rst_n alone,
so a presetn edge can never cut a request that the sample side has already
taken. This is stricter than resetting the bus side of the handshake with
presetn, which the architecture first planned.

On the bus side each synchronized reset passes a second two-flop synchronizer
on pclk, without a reset of its own, into a view that asserts and releases at
pclk edges (ics_reset_view): u_bus_main_view of rst_n and u_bus_view of
presetn. The handshakes' bus sides and the slave's readiness flag run on the
view of rst_n, and the slave's state on the view of presetn; only the APB
output registers take presetn itself, and no register reads them. So no
register of one reset takes, through logic, a signal that the other reset
clears asynchronously, and the reset crossing check (``make
check-reset-crossings``) shows it on the netlists. The sample side's answers
to the bus side (the access result and the settings refusal) have no reset,
so that an answer that the bus side has seen acknowledged still holds after
rst_n has cleared the sample side, two pclk edges before the bus side. Once a
settings write has ended, and from the fourth rising pclk edge after rst_n
falls, the bus copies match what the sample side holds.

The synchronized sample reset drives the rst_n input of every partition. In
test_mode the internal resets and both views come straight from the pins.
What each reset alone does is stated in the interface specification, section
Resets.

Number formats
--------------

Every sample is two's complement, I and Q separately.

==========================  =====  ====================================================
Quantity                    Bits   Scale
==========================  =====  ====================================================
receive, transmit sample    12     converter LSB
cancelled output, error     14     converter LSB, saturated to [-8192, 8191]
estimate (est_ ports)       16     converter LSB, saturated to [-32768, 32767]
coefficient                 16     Q2.14, range [-2, 2)
path correlation sum        35     e times conj(x), sum of one block, never wraps
lag correlation word        32     14-bit I and Q mantissas with a shared 4-bit exponent
residual                    32     saturated
==========================  =====  ====================================================

Data flow
---------

Each stream carries one complex sample every six cycles. rx_strobe qualifies
both receive streams and tx_strobe both transmit references. The two strobes
may hold any fixed phase within the six-cycle slot.

Receive path
~~~~~~~~~~~~

The receive path has four register stages, and its latency is three cycles
from the edge that samples rx to the edge that launches out.

====  =======================================  ===========
Edge  Register                                 Place
====  =======================================  ===========
E0    receive input, rx_strobe                 west edge
E1    crossbar input, frame_slot to partitions hub
E2    saturated sum, error out to partitions   hub
E3    cancelled output, out_strobe             west edge
====  =======================================  ===========

At E2 the crossbar forms, for branch r and for I and Q separately,

    out_r = sat14(rx_r - est_0r - est_1r)

from the E1 copy of rx and the est_ registers of u_path_0r and u_path_1r,
which hold the estimate of the same sample from E1 until the edge after E2.
The E2 register drives err_i and err_q of both partitions of the branch and
holds for the slot.

Transmit path and pairing
~~~~~~~~~~~~~~~~~~~~~~~~~

The transmit references are registered at the east edge (edge T0), again in
the hub (T1), and reach ref_i, ref_q and ref_strobe of the two partitions of
that transmit branch. frame_slot leaves the hub at E1, so a partition sees
ref_strobe and frame_slot with the same latency from the pins.

Tap 0 of receive sample n on path t to r is the transmit sample whose strobe
came D slots earlier, D = D_tr being the bulk delay of that path (4 to 512).
In cycles: let j(n) be the latest transmit sample whose tx_strobe was sampled
at or before the edge that sampled the rx_strobe of sample n (a tx strobe in
the same cycle as the rx strobe counts as earlier). Then tap k of sample n is

    x_t[j(n) - D - k],   k = 0 .. TAPS-1

Samples are numbered from any origin; only differences matter. No start-up
index is used, so a transmit stream that starts later than the receive stream
gives the same pairing as one that started first. The rule holds while
both streams are regular. The partition reads tap 0 two slots ahead
(section Delay line), so around a strobe error the samples follow section
Partition ports instead.

Delay line
~~~~~~~~~~

The delay line writes every reference sample as it arrives into its half of a
48-bit word of the 256x48 SRAM (sample index m goes to word (m mod 512) div 2,
half m mod 2, low half first, selected by the bit mask). It reads one word a
receive slot. At the frame_slot of sample n it reads the tap-0 sample of
sample n+2, whose index j(n) + 2 - D follows from the write count at that
edge, so two of the six port cycles are used. At D = 512 the read lands in
the word that the sample after next will overwrite, and the read always comes
first, because that sample's strobe is at least one cycle later. When a
write and the read fall in one cycle, the write waits one cycle.

The path's filter must see the tap-0 sample of sample n+2 before it starts.
At D = 4 and the worst strobe phase (tx in the same cycle as rx) that sample
was written 22 cycles before it is read, so D = 4 leaves more than a slot.

Filter
~~~~~~

The filter keeps a window of TAPS reference samples and forms

    S_I = sum_k (h_k.I * x_k.I - h_k.Q * x_k.Q)
    S_Q = sum_k (h_k.I * x_k.Q + h_k.Q * x_k.I)
    est.I = sat16((S_I + 8192) >>> 14),  est.Q likewise

with TAPS/6 complex multipliers, multiplier m serving taps 6m to 6m+5 in the
six cycles of a slot. Products are summed in carry-save form with one
carry-propagate add a cycle, as in the carry-save reduction of the reference
paper on high-speed reconfigurable computation for space instrumentation
(section IV.A). The estimate of sample n is computed from the frame_slot of
sample n-2 and leaves on est_i and est_q straight from a register that
changes at E1 of sample n.

Correlator
~~~~~~~~~~

The correlator multiplies the branch error by the conjugate of the window
that made the estimate of the same sample:

    C_k.I += e.I * x_k.I + e.Q * x_k.Q
    C_k.Q += e.Q * x_k.I - e.I * x_k.Q

The error of sample n arrives after the window of sample n+2 has been loaded,
so the window is kept two samples deeper (TAPS+2 entries) and the correlator
reads the older part. The TAPS complex sums are kept in carry-save form, 35
bits wide, so a block of 256 full-scale products (at most 2^33) never wraps.

Hold
~~~~

A path is held while fewer than D + TAPS reference samples have been written
since its hold began. A hold begins at reset, at frame_restart, while
cfg_enable is low, and when its D changes. A hold that begins at the
frame_slot of sample n zeroes the estimates from sample n+2 on, so a D or
enable change, which arrives with frame_block, takes effect exactly at the
next block boundary. While a path is held
its estimate and dly_ outputs are zero and its correlator adds nothing. The
window still loads what the delay line reads in every slot, so at the first
active estimate it already holds TAPS samples written since the hold began.
Samples read from before the hold, X in simulation after a reset, have left
the window by then, and nothing reads them while the path is held. Precisely, the estimate of sample n is active when, counted at the
frame_slot of sample n-2 (a ref strobe in that cycle included), at least
D + TAPS reference samples have been written since the hold began. A hold
that begins at a frame_slot counts only reference samples whose strobe comes
in a later cycle. A hold begins only when D or cfg_enable actually changes,
not on a settings write that repeats them.

dly_i and dly_q carry tap 0 of the window of sample n (zero while held), and
dly_valid whether the estimate of sample n is active. They change with est_.

Top
~~~

The top holds the crossbars, the reference correlator, the solver and its
SRAMs, with the coefficient loader, the correlation collector, the APB
register file, the settings handshake, the reset synchronizers and one memory
BIST controller.

Reference correlator
~~~~~~~~~~~~~~~~~~~~

The top keeps a window of TAPS samples of each of the four delayed streams
u_tr[n] (the dly_ outputs). For branch r, with a = path 0r and b = path 1r,
it forms the lag correlations

    R_aa(l) = sum u_a[n] * conj(u_a[n-l]),  l = 0 .. TAPS-1
    R_bb(l) = sum u_b[n] * conj(u_b[n-l]),  l = 0 .. TAPS-1
    R_ab(l) = sum u_a[n] * conj(u_b[n-l]),  l = -(TAPS-1) .. TAPS-1

where R_ab(-l) is formed as u_a[n-l] * conj(u_b[n]). Each branch has its own
R_aa and R_bb from its own delayed streams, so the bulk delays of all four
paths are independent. That is 4*TAPS-1 lags a branch and LAGS = 8*TAPS-2 in
all. Lag index L counts branch 0 first: within a branch, R_aa(0..TAPS-1),
then R_bb(0..TAPS-1), then R_ab(-(TAPS-1)..TAPS-1).

One complex multiplier makes six products a sample. Product p = 6*k + c,
for sample k (0 to 255) of the block and cycle c (0 to 5) of its slot, serves
lag L = p mod LAGS in visit v = p div LAGS while v < VISITS, and is idle
otherwise. So every lag is visited VISITS times a block, using the windows of
the sample in whose slot it falls. The product of u and conj(w) is

    (u.I*w.I + u.Q*w.Q) + j(u.Q*w.I - u.I*w.Q)

Each lag is accumulated in one 32-bit word of the filling buffer: a 4-bit
exponent e in bits 31:28, the I mantissa in bits 27:14 and the Q mantissa in
bits 13:0, worth mantissa * 2^e.
The first visit stores the product alone, normalized by the same rule.
Every later visit forms the exact sum a = (mantissa << e) + product for I and
Q, then takes the smallest e from 0 to 15 for which both a.I >>> e and
a.Q >>> e lie in [-8192, 8191], and stores a >>> e (floor). If none does,
e is 15 and the mantissas saturate. A low reference level therefore keeps its
full resolution.

u_rcorr_ram0 and u_rcorr_ram1 alternate as filling and solved buffer. The
filling buffer is read on port A and written on port B. The solved buffer is
read by the solver on port A. They swap at every block boundary.

Adaptation
----------

A block is 256 receive samples, or 1,536 cycles, counted from the first rx
strobe after reset or after a restart. Block b holds samples 256b to
256b+255 for every unit: the coefficient set, the path correlation sums and
the lag correlations all change exactly between sample 256b-1 and 256b. The
top asserts frame_block with the frame_slot of the sample at position 254 of
a block, so that the filter, which works two samples ahead, switches at the
right sample. Each partition's correlator takes its snapshot after the
products of sample 256b-1 and before those of 256b.

Settings from APB reach the cfg_ ports only in a cycle in which frame_block or
frame_restart is asserted, so D, enable and adaptation change only at a block
boundary. A bundle that arrives in the sample domain after the frame_block of
a block waits for the next one. The partitions take their snapshots within
24 cycles of the frame_slot of sample 0, and the solver starts 32 cycles after
it.

At the boundary at the end of block b:

1. Each partition snapshots its 2*TAPS correlation sums, clears them, and sets
   corr_valid when its estimate was active for every sample of block b.
2. The reference correlator swaps its buffers.
3. During block b+1 the collector reads the snapshots (corr_addr, corr_data)
   into the residual memory of each branch, and the solver solves branch 0
   and then branch 1.
4. The loader reads the coefficient memory and writes all 4*TAPS coefficients
   into the partitions' shadow registers (coef_data, coef_addr, a private
   coef_we), then pulses coef_swap. Each partition copies shadow to active at
   the next boundary after a coef_swap, so the new set runs from sample
   256(b+2).

Branch r is solved on the statistics of block b only when all of these hold:
adaptation was on in block b and is on in block b+1, both partitions of the
branch report corr_valid, no strobe error occurred in block b, and the
initialization sweep had finished before block b began. A branch that is not
solved keeps its coefficients. The filters therefore run coefficients one
block older than the statistics being solved.

Because a new set lands two blocks after the statistics that made it, a full
correction would oscillate. The solver applies a quarter of it (mu = 1/4).
With exact solves the remaining error then falls by half a block.

The loader broadcasts the coefficient memory in every block, whether or not a
branch was solved, so a coefficient written over APB is used from the next
or the next-but-one block. BIST and its sweep clear the coefficient memory,
and every partition keeps its active coefficients until the next broadcast.

On the model's own 2x2 channel (four taps a path, gains from 0.33 to 0.03,
bulk delays 20, 36, 52 and 28, references of 500 rms, receive noise of
2 rms), the reference model reaches 34.9 dB and 37.2 dB of cancellation on
branches 0 and 1 after 40 blocks with the default N_U of 8 (run
``python3 model/converge.py``). Adaptation gains about 1 dB a block. The lag
estimates limit it: each lag is formed from only VISITS products a block, so
an off-diagonal lag scatters by about a quarter of R(0), more than the
diagonal load covers. Eight updates a block take small steps and stay
stable, while 16 converge more slowly and 48 diverge. SOLVER values above 8
are therefore for test only, and the register map says so.

Solver
~~~~~~

For branch r the unknown is the correction dh of its 2*TAPS coefficients,
ordered as path a taps 0 to TAPS-1, then path b taps 0 to TAPS-1, in units of
one coefficient LSB. The matrix is built from the solved buffer, each word
converted to a fixed value (mantissa << e):

- i, p in path a: A(i,p) = R_aa(i-p) for i >= p, else conj(R_aa(p-i)).
- i, p in path b: the same with R_bb and indices less TAPS.
- i in path a, p = TAPS+q in path b: A(i,p) = conj(R_ab(q-i)).
- i = TAPS+q in path b, p in path a: A(i,p) = R_ab(q-p).

The diagonal is loaded: for every i, A'(i,i) = A(i,i).I + delta with
delta = (R_aa(0).I + R_bb(0).I) >>> 3, and its imaginary part is taken as 0.
The load keeps the estimated Toeplitz matrix positive definite against the
error of a lag estimated from VISITS products, and it changes only the rate
of convergence, never the solution, which is reached when the error no longer
correlates with the references.

The residual starts as r_i = beta_i >>> 3, where beta_i is the branch's
correlation sum for coordinate i (35 bits, so r fits 32). With the scaling
above, one coefficient LSB of step moves the residual by A(i,p) >>> RSHIFT,
which folds in mu, the VISITS-to-256 ratio and the 2^14 coefficient scale.

The solver then runs leading-element DCD:

::

    s = 14
    for iteration in 0 .. N_u-1:
        choose the coordinate p and part P (I or Q) with the largest |r_p.P|,
          over coordinates with A'(p,p) != 0; ties go to the lowest p, I before Q
        if there is none: stop
        while |r_p.P| <= floor(A'(p,p) * 2^s / 2^(RSHIFT+1)):
            s = s - 1
            if s < 0: stop
        sigma = sign of r_p.P
        if P is I:
            dh_p.I += sigma * 2^s
            for every i:  r_i -= sigma * sh(A(i,p))
        else:
            dh_p.Q += sigma * 2^s
            for every i:  r_i.I += sigma * sh(A(i,p).Q)
                          r_i.Q -= sigma * sh(A(i,p).I)

where sh(x) = floor(x * 2^s / 2^RSHIFT), taken on I and Q apart, A(p,p) is
A'(p,p) in the update too, and every residual is saturated to 32 bits after
each update. dh is kept in 16 bits, saturated. At the end every coefficient
of the branch becomes sat16(c + dh) in the coefficient memory.

N_u is the SOLVER register (default 8). At TAPS 12 the solver, collector,
coefficient update and loader always finish inside the block for N_u up to
8, and never for 40 or more. A solver that has not finished by block cycle
1,508 - 4*TAPS (1,484 at TAPS 6), which leaves the loader its time before the
block ends, stops and sets the overrun status bit, which a STATUS read whose
sample edge is E0 + 1,511 - 4*TAPS of the solving block or later returns.
No swap follows that block, so the partitions keep their coefficients for
one more block.

Strobe errors
~~~~~~~~~~~~~

A strobe that comes sooner or later than six cycles after the previous one of
its kind sets a sticky status bit and restarts. The block counter restarts at
the next accepted rx strobe, which becomes sample 0 of a new block, and the
top asserts frame_restart with that sample's frame_slot. Every partition then
begins a hold, treats the pulse as a block boundary with an invalid snapshot,
and drops any armed swap. The statistics of the interrupted block are
discarded, and the solver's result in flight is not broadcast. Statistics
stay invalid until every path has left its hold for a whole block.

The error takes effect at the first accepted rx strobe in or after the cycle
in which it is detected. An early strobe is accepted: an early rx strobe gives
an output and is itself sample 0 of the new block, and an early tx sample is
written into the delay line. A missing strobe is detected in the cycle in
which it was due. A restart that falls between sample 255 of a block and the
next rx strobe interrupts that block, which BLOCKS then does not count. A
restart stops the solve in flight and skips the next broadcast. A result that
the solver had already written stays in the coefficient memory and is used
after a later broadcast.

The first accepted rx strobe after rst_n starts block 0 in the same way, with
frame_restart. Settings reach the cfg_ ports only in a cycle with frame_block
or frame_restart, and pending settings are applied at every block start,
block 0 after a reset or restart included.

Adaptation switching
~~~~~~~~~~~~~~~~~~~~

Adaptation is switched on or off only at a block boundary. The correlator's
clock gate opens at every boundary so that its sums are always cleared, and
the snapshot of the block before adaptation came on is never solved.

Memories
--------

=============================  ==========  ===============================================  =========================================
Instance                       Macro       Holds                                            Ports used
=============================  ==========  ===============================================  =========================================
u_path_tr/u_delay_ram          1P 256x48   512 reference samples, two a word                one masked write a sample, one read a
                                                                                            receive slot, BIST
u_rcorr_ram0, u_rcorr_ram1     2P 256x32   lag correlations (LAGS words)                    filling: read on A, write on B;
                                                                                            solved: solver on A
u_resid_ram0, u_resid_ram1     2P 256x32   per branch, the residual and the collected       read on A, write on B
                                           correlations
u_coef_ram                     1P 64x64    4*TAPS coefficients, two a word                  solver, loader and APB in turn
=============================  ==========  ===============================================  =========================================

Coefficient m = (2r + t)*TAPS + k (branch-major, so a branch's unknowns are
contiguous) lies in word m div 2, bits 31:0 for even m and 63:32 for odd m,
with I in the upper and Q in the lower 16 bits of its half.

Every SRAM output is captured by a flip-flop with no logic in front of it,
placed at the macro's pins. At the slow corner the macros' clock-to-output is
5.46 ns at 64 fF and 0.19 ns clock slew, so with 5% derate, 220 ps of
uncertainty and the scan flop's setup about 0.94 ns is left for the wire and
any clock difference. Their input hold is large (up to 1.04 ns on data and
mask, 0.92 ns on address), so each SRAM clock pin is placed up to 0.5 ns
early and delay cells buy the rest. A_DLY and B_DLY are tied to 1. Each SRAM
stands behind a wrapper that also carries its BIST port.

After every rst_n and every BIST run an initialization sweep writes zeros to
the coefficient, residual and correlation RAMs (256 cycles, all in
parallel). Adaptation, the solver and APB memory accesses wait for it. The
delay line needs no sweep, because a held path loads zeros instead of what
it reads.

Partition ports
---------------

All partition ports are synchronous to clk. A partition registers every
input before use and drives every output from a register.

=================================  ===  ==========================================================
Port                               Dir  Meaning
=================================  ===  ==========================================================
clk, rst_n                         in   sample clock, synchronized sample reset
ref_i[11:0], ref_q[11:0]           in   transmit sample, valid with ref_strobe
ref_strobe                         in   one cycle a sample
frame_slot                         in   one cycle a receive sample (from E1)
frame_block                        in   with frame_slot of position 254 of a block
frame_restart                      in   with frame_slot of sample 0 after reset or a strobe error
est_i[15:0], est_q[15:0]           out  estimate of sample n from E1 of n to E1 of n+1
dly_i[11:0], dly_q[11:0]           out  tap 0 of the window of sample n, with est_
dly_valid                          out  estimate of sample n active
err_i[13:0], err_q[13:0]           in   branch error of sample n, from E2 of n for a slot
coef_data[31:0]                    in   I in 31:16, Q in 15:0
coef_addr[4:0]                     in   tap index
coef_we                            in   writes coef_data into shadow tap coef_addr
coef_swap                          in   arms a copy of shadow to active at the next boundary
corr_addr[5:0]                     in   2k for C_k.I, 2k+1 for C_k.Q
corr_data[34:0]                    out  snapshot value, two cycles after corr_addr
corr_valid                         out  snapshot is of a block with the path active throughout
cfg_delay[9:0]                     in   D, 4 to 512, changes only with frame_block or
                                        frame_restart
cfg_enable, cfg_adapt              in   change only with frame_block or frame_restart
bist_start                         in   one-cycle pulse
bist_done, bist_fail               out  done stays high until the next bist_start
scan_en, test_mode, scan_in[1:0]   in
scan_out[1:0]                      out
=================================  ===  ==========================================================

The cycle timing of the snapshot and of BIST at the partition ports is
counted in cycles of clk. Cycle 0 is the cycle in which frame_slot of sample 0
of a block is high, or the cycle in which bist_start is high. An address on
corr_addr in cycle c is answered on corr_data in cycle c + 2.

=====================  ===============================================================
Cycle                  Event
=====================  ===============================================================
0 to 6                 corr_addr reads the snapshot of the block before
7 to 11                the snapshot is shifted in, and corr_data is not specified
from 12                corr_addr reads the new snapshot
13                     corr_valid takes its value for the block that ended
2 after bist_start     bist_done and bist_fail fall
2,569 after            bist_done rises, and bist_fail is 1 exactly when the delay-line
bist_start             SRAM has a faulty cell
=====================  ===============================================================

A block cut by frame_restart leaves in its snapshot the sums of its samples
before the restart, with corr_valid 0. Where the restart comes sooner or later
than six cycles after the frame_slot before it, or within 24 cycles of the
frame_slot of the sample 0 before it, corr_valid is not specified until
cycle 25 and is 0 from then on, and corr_data is not specified until the next
snapshot. After a frame_slot that comes sooner than six cycles after the
one before, est_, dly_ and dly_valid of that sample and of the one after it
are not specified, and neither is what they add to the correlation sums.
After any other strobe error the restart sample and the one after it keep
the estimates that were read and computed two slots before them (section
Delay line), and a late frame_slot launches its estimate in its own cycle.
rst_n clears the active coefficient set, the snapshot, corr_valid, bist_done
and bist_fail.

DFT and BIST
------------

Full scan uses sg13g2_sdfrbpq_1. Clock gates are sg13g2_slgcp_1 behind a
wrapper, with their test enable driven by scan_en or test_mode. They gate the
solver, the reference correlator, the correlator sums while adaptation is
off, and the coefficient shadow registers. In test_mode the SRAMs' enables
are held low. Each partition has two chains and the top has two chains in
clk and one in pclk, all brought out to top ports without concatenation.

Memory BIST runs a March C- test at speed on clk through the macros' BIST
ports, with A_BIST_CLK on the same clock as A_CLK. The top's controller tests
its five macros and each partition's controller its own, all started from
one APB register with the datapath disabled. Every macro enable is held low
for one cycle on each side of a change of A_BIST_EN. The initialization
sweep follows every BIST run.

Floorplan
---------

::

                  north: APB, five VDD and five VSS taps on TopMetal2
  +----------------+------------------------------+----------------+
  | u_path_00  (N) | APB register file, handshake | u_path_10 (FN) |
  | SRAM on north  | coefficient SRAM, loader      | SRAM on north  |
  |                | correlation SRAMs, ref. corr. |                |
  +=== channel ====+ hub: rx/tx pipes, crossbars   +=== channel ====+
  | u_path_01 (FS) | solver, residual SRAMs        | u_path_11  (S) |
  | SRAM on south  | BIST, reset synchronizers     | SRAM on south  |
  +----------------+------------------------------+----------------+
   clk enters at the south-west corner        south: rst_n, scan ports

The west column holds the paths from transmit 0 and the east column those
from transmit 1. The north row feeds receive 0 and the south row receive 1,
so the two estimates of a branch leave partitions on opposite sides of the
middle column and meet in the hub at its centre. Every partition pin lies on
the edge that faces the middle column, with est_, err_ and ref_ at the end
nearest the channel and clk at the middle of the edge. The instances are
mirrored (N, FN, FS, S) so that those pins all face the hub. The SRAM of a
partition lies along its outer edge with its pins facing its logic.

The sizes follow from the first synthesis at TAPS 6 (``runs/taps-choice.rst``
and the placement run of commit ``a48d0b2``):

===================================  ==============================================  ==========
Size                                 Derivation                                      Value
===================================  ==============================================  ==========
partition cell area, scan counted    11,847 cells, 2,377 flops as sg13g2_sdfrbpq_1   240,880 um2
partition free area at 52%           240,880 / 0.52                                  463,230 um2
SRAM with its halo                   118.8 x 596.5 um and 10 to 20 um around it      84,167 um2
partition side                       square root of the sum, core margins, rounded   749.28 um
                                     up to the 3.36 um step of both track grids
channel and outer margin             the largest 3.36 um step under 40 um, less      33.60 um and
                                     the core offset                                 36.96 um
die height                           2 x 749.28 + 33.60 + 2 x 36.96                  1,606.08 um
die width                            1.5 x height (3:2)                              2,409.12 um
middle column                        2,409.12 - 2 x 749.28 - 2 x 36.96               836.64 um
===================================  ==============================================  ==========

The middle column holds the top's own 17,743 cells and five SRAMs at about
50% placed utilization. The 3:2 outline fixes its width, not the logic.

Timing budgets
--------------

===========================  ==========================================================  ============
Path                         Budget at the slow corner                                   Placed slack
===========================  ==========================================================  ============
SRAM read into its flop      7.233 - 5.46 x 1.05 (clock to output) - 0.22 - 0.3 (setup)  +1.03 ns to
                             leaves about 0.98 ns for wire and clock difference          +1.24 ns
Crossbar, est_ to E2         partition output budget 4.8 ns, inside it clock to output   +1.12 ns
                             and 0.3 mm of wire; outside 0.6 mm of wire, the three-input  (flat)
                             complex add and saturation (2.3 ns) and setup
Partition inputs             4.0 ns outside for a hub register and 1 mm of wire          +3.57 ns
                                                                                         (flat, coef_)
===========================  ==========================================================  ============

The partition budgets are derived in ``doc/constraints.rst``. Slack figures
are from the flat timing at placement of commit ``a48d0b2`` (ideal clocks,
estimated parasitics).

Clock
-----

The clock enters at the south-west corner. A trunk at double width and
spacing runs along the south margin to the middle column and north to the die
centre, and an H from there reaches the four partition clk pins at equal
length and the root of the top's own tree. At the TAPS 6 outline the trunk is
about 1.2 mm along the south margin and 0.8 mm north, and the H adds about
0.6 mm to each partition pin, so about 2.6 mm at roughly 0.5 ns a millimetre
gives 1.3 ns. A partition's own tree over 2,377 flops at a fan-out of 8 takes
five levels, about 1.2 ns. With the 5% derate that is about 2.6 ns against
the 4.6 ns insertion limit. The top's leaves are balanced to the latency in
the partitions' timing views. Skew is counted over every flip-flop and macro
clock pin of both levels and stays within 0.7 ns, the SRAMs' early clock
included. These are estimates until the clock tree is built.

Power
-----

Metal1 and Metal5 both run horizontally in this kit, so a partition's Metal1
rails join vertical TopMetal1 straps by stacked vias at every crossing. The
TopMetal1 straps are the partition's supply pins, and Metal5 straps cross its
SRAM's vertical Metal4 supply pins. The top brings five taps per rail on
TopMetal2 along the north edge into a TopMetal2 bus. TopMetal1 straps run from
it down the middle column and the margins (127.2 um a rail at the TAPS 6
outline, against at least 120 um). TopMetal2 straps cross the whole die,
including the channels, and land on the partitions' TopMetal1 pins.
VDDARRAY! joins VDD.

Static drop scales with current, so 2% at 1.25 times peak load is 1.6% at the
workload's peak power. It is shared as 1.2% (14.4 mV) for the top and 0.4%
(4.8 mV) inside a partition, because the drops of the two levels add. A
partition's own drop is computed with its feed points at the crossings of the
top's TopMetal2 straps. Electromigration is checked on every segment and via
at 1.25 times the workload's current against half of the kit's DC limit,
derated to a 125 C junction over 20 years. The derating is open until the
power figures of the first routed run exist.

RTL freeze
----------

The RTL is frozen at commit ``94454ab``, the last commit that changed
``rtl/`` (TAPS set to 6). The first full pass to GDS at both levels and its
sign-off reports (``runs/ics_path-3.rst``, ``runs/ics_top-3.rst``) called for
no RTL change: every timing, layout and deck check passed, and the misses lay
in configuration and tests. From here on a change to ``rtl/`` needs a reason
from a report, a review or a failing test, named in its commit message, and
CI runs the coverage check as well.

Release 2.0 changed the RTL once, at commit ``45d2b8f``: it takes in the
receive clip flags of release 1.1 and adds VERSION with its revision cells
(review finding SPARE-1). The RTL is frozen again at that commit, and fixes
after release 2.0 are metal-only changes on its databases.

Release 2.1, the first of those, leaves ``rtl/`` and the testbench as they
are. Its change, the cancelled-output range flags, is a patch to a copy
(``eco/out_range/``) that is synthesized only to prove the layout against,
and the layout is made from the spare and revision cells of release 2.0.

Release 3.0 keeps ``rtl/`` and the testbench too. Its RTL and bench are a
copy with the patches of release 2.1 and of the reset views
(``changes/reset_views/``) applied in that order. The views need four new
registers on pclk, and the release 2.1 top has two spare flops on pclk, so
release 3.0 is a new layout of the top on the release 2.0 partition, and
its VERSION.BASE is 3.
