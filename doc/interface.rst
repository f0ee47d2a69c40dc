Fairhope-ICS interface
======================

Fairhope-ICS takes two receive streams and two transmit references, each a
12-bit complex sample every six cycles of the 138.24 MHz sample clock, and
returns two cancelled receive streams of 14 bits. Software sets the bulk
delays, switches the canceller and its adaptation, and reads status and
coefficients over a 32-bit APB interface on its own 50 MHz clock. This page
gives everything that can be seen at the ports, so that you can verify the
block from it. The arithmetic behind the outputs is in the implementation
plan (``doc/plan.rst``), sections Data flow and Adaptation, and the reference
model in ``model/`` computes it bit for bit.

Ports
-----

==========================================  ===  =====================================================
Port                                        Dir  Description
==========================================  ===  =====================================================
clk                                         in   sample clock, 138.24 MHz
rst_n                                       in   main reset, active low, asynchronous assertion
rx0_i[11:0], rx0_q[11:0]                    in   receive branch 0, two's complement
rx1_i[11:0], rx1_q[11:0]                    in   receive branch 1
rx_strobe                                   in   qualifies both receive samples, one cycle in six
tx0_i[11:0], tx0_q[11:0]                    in   transmit reference 0
tx1_i[11:0], tx1_q[11:0]                    in   transmit reference 1
tx_strobe                                   in   qualifies both transmit samples, one cycle in six
out0_i[13:0], out0_q[13:0]                  out  cancelled branch 0
out1_i[13:0], out1_q[13:0]                  out  cancelled branch 1
out_strobe                                  out  one cycle a sample, with out*
pclk                                        in   APB clock, 50 MHz, asynchronous to clk
presetn                                     in   APB reset, active low
apb_psel, apb_penable, apb_pwrite           in   APB control
apb_paddr[11:0], apb_pwdata[31:0]           in   APB address and write data
apb_prdata[31:0], apb_pready, apb_pslverr   out  APB response, straight from pclk registers
scan_en, test_mode                          in   0 in function
scan_in[10:0]                               in   scan chain inputs
scan_out[10:0]                              out  scan chain outputs
==========================================  ===  =====================================================

Scan chains: bits 1:0 belong to u_path_00, 3:2 to u_path_10, 5:4 to
u_path_01, 7:6 to u_path_11, 9:8 to the top's clk domain and bit 10 to its
pclk domain.

Sample streams
--------------

A receive sample is taken at the rising edge of clk at which rx_strobe is 1,
and a transmit sample likewise with tx_strobe. Each strobe must come exactly
every six cycles. The two strobes may have any fixed phase to each other, and
either stream may start first.

For each accepted receive sample n, out_strobe is 1 in exactly one cycle, and
out0 and out1 carry the cancelled sample in that cycle. The edge that
launches out_strobe is three cycles after the edge that sampled rx_strobe, so
the latency is 3 cycles. out* hold their value between strobes.

The cancelled sample of branch r is

    out_r = sat14(rx_r - est_0r - est_1r)

for I and Q separately, where est_tr is the estimate of path t to r, saturated
to 16 bits, and sat14 saturates to [-8192, 8191]. The estimate uses the
transmit samples x_t[j(n) - D_tr - k], k = 0 .. TAPS-1, where j(n) is the
latest transmit sample whose strobe was sampled at or before the edge that
sampled the rx_strobe of sample n. A tx strobe in the same cycle as the rx
strobe counts as earlier. D_tr is the bulk delay of the path in samples.

An estimate is zero while its path is held. A hold begins at the rx strobe
of the first sample after reset or a restart, and at the rx strobe of
position 254 before a block start at which ENABLE or D_tr changes. It zeroes
the estimates from the second sample after that strobe. The estimate of
sample n is active again once at least D + TAPS transmit samples were taken
after the edge that began the hold and up to the edge that took the rx
strobe of sample n-2. While the canceller is disabled (CTRL.ENABLE = 0)
every estimate is zero and out_r = sat14(rx_r).

Blocks and adaptation
---------------------

Receive samples are grouped in blocks of 256, counted from the first
accepted rx strobe after reset or after a restart. Settings written over APB
take effect at the first block start at least two samples after the write
completes, or at a block start less than two samples from the completion,
and which of the two is free (the start of block 0 after a reset or restart
included). Coefficients change only at a block start. When
adaptation is on, the statistics of block b are solved during block b+1 and
the new coefficients are used from block b+2. The coefficients in use for
block b are exactly the ones that a read of the coefficient memory returns at
the end of block b-1, once the solver and the broadcast of that block are
done. A read at block positions 8 to 13 returns the set in use in that block,
because the solver cannot write sooner. A solve that takes all eight updates
at TAPS 6 writes nothing before position 50, so until then too.

A block's statistics are solved for a branch only when adaptation is on in
the block and the next one, both paths of the branch were active for the
whole block, and no strobe error occurred in it. The first block after
adaptation is switched on is therefore solved, but the partial block before
it is not.

Coefficient broadcast
---------------------

The loader copies the coefficient memory into the shadow sets of the four
partitions once a block, and then raises the swap. Its timing is counted in
clk edges from E0, the edge that samples the rx strobe of sample 0 of the
block.

==============  ==============================================================
Edge            Event
==============  ==============================================================
E0+33           The loader starts, in a block in which no branch is solved.
E0+34 to E0+56  The loader reads the memory, one word every other cycle.
E0+37 to E0+60  The shadow sets are written, u_path_00 first, then u_path_10,
                u_path_01 and u_path_11, each from tap 0.
E0+61           The swap is raised.
==============  ==============================================================

In a block in which a branch is solved, the loader starts in the cycle after
the solver finishes and takes the same 28 cycles. The solver's own time
depends on the data and is not given here. Each partition copies its shadow
set into its active set four edges after the edge that samples the rx strobe
at position 254, so the estimate of sample 0 of the next block is the first
to use the new set.

A coefficient write over APB in a block without a solve is in that block's
broadcast when its sample edge (section APB, Access timing) is at or before
E0+32, and is not when it is at or after E0+56. Between the two it depends on
the word that it writes.

A block whose broadcast is cut before the swap is raised gets no swap, and
the partitions keep their active sets until the next broadcast that ends.
A restart, a solver overrun and a BIST start can cut a broadcast.

Strobe errors
-------------

After its first accepted strobe, each strobe is expected exactly six cycles
after the previous one of its kind. A strobe sooner than that, or the
absence of one at six cycles, is a strobe error: STATUS.RX_ERR or
STATUS.TX_ERR is set two clk edges after the edge that took the early strobe,
or at which the missing one was due, and the canceller restarts. A restart
holds every path (section Sample streams), discards the statistics of the
block in progress, skips the swap at the end of the block in progress unless
the block has passed its sample at position 254, whose swap has then been
made, and starts a new block at the next accepted rx strobe. After a missing
strobe the next strobe of that kind is accepted at any distance and checked
from then on. An early rx strobe is accepted and starts the new block. After
every strobe error the cancelled values of the first sample of the new block
and of the one after it are not specified, because the estimate pipeline,
which works two samples ahead, is cut short.
Their out_strobe timing is as for any sample. The receive stream is
processed during a restart: out* still follow every accepted rx strobe with
latency 3.

Receive full scale
------------------

From release 1.1, STATUS.RX_CLIP0 and STATUS.RX_CLIP1 flag a receive sample
at full scale, the first sign of a loop gain above the antennas' isolation,
so that the repeater's controller can lower its gain before the loop runs
away. The cancelled output cannot show it: with 12-bit receive samples it
saturates only when the two estimates together pass 6,144.

Let E0 be the rising clk edge that samples rx_strobe at 1, which also takes
rx0_i, rx0_q, rx1_i and rx1_q into the receive port registers at the west
edge. RX_CLIPr is set at E0+1, the next edge, when rx_r_i or rx_r_q of that
sample is -2048 or 2047; -2047 and 2046 set nothing. The flag is taken from
the port registers, which take every strobe outside the clk domain's reset,
so every such strobe counts: with the canceller enabled or disabled, a
strobe that is a strobe error, a strobe during BIST, and a strobe during the
initialization sweep after rst_n, which the canceller itself ignores. The
flags are sticky and cleared only by rst_n or by a STATUS write (Access
timing). rst_n clears both and holds them clear until the clk domain leaves
reset, two clk edges after rst_n rises; presetn leaves them as they are.

Cancelled output range
----------------------

From release 2.1, STATUS.OUT_RANGE0 and STATUS.OUT_RANGE1 flag the canceller
itself failing. A receive sample lies within -2,048 to 2,047, and a working
canceller's two estimates together stay within about that range, even just
after a channel change. A cancelled value of 4,096 or more, or below -4,096,
therefore needs estimates past receive full scale against the sample, as a
diverging solve (N_U above 8) or a coefficient set written for another
channel gives. Every value that the crossbar clamps is such a value, while
the receive clip flags cannot show a failed canceller at all.

OUT_RANGEr is set at the clk edge that loads a cancelled value of branch r
into out_r_i and out_r_q, the edge at which out_strobe rises (E0+3 for the
sample taken at E0), when bits 13 and 12 of out_r_i or of out_r_q differ:
a value from 4,096 to 8,191 or from -8,192 to -4,097. 4,095 and -4,096 set
nothing. A STATUS read whose sample edge is that edge or later returns the
flag set. Each loaded value sets the flag once. A value held in the output
registers between strobes, or after a missing strobe, does not set it again,
so a clear sticks. out* are zero during rst_n and the sweep after it,
and with the canceller disabled they carry the receive samples, so the flags
cannot set then. A value loaded during BIST counts as any other. The flags
are sticky and cleared only by rst_n or by a STATUS write (Access timing).
rst_n clears both and holds them clear until the clk domain leaves reset;
presetn leaves them as they are.

Version
-------

From release 2.0, VERSION (0x00C) tells software which release it runs on.
BASE is the release of the base layers, 2 at releases 2.0 and 2.1 and 3 at
release 3.0, and METAL counts the metal-only releases made on them, 0 at
releases 2.0 and 3.0 and 1 at release 2.1. Release 2.0 reads 0x0000_0200,
release 2.1 0x0000_0201 and release 3.0 0x0000_0300.
Each METAL bit is wired to one of the two tie cells of its own revision
cell, so a metal-only release changes METAL together with its fix.

VERSION is decoded and answered on the bus side, from constants, and needs
no crossing. Once presetn is high a read of it ends OKAY, whatever rst_n,
the initialization sweep or BIST are doing. It is answered without a
crossing, as the settings registers are, and after presetn it can take wait
states while the bus side finishes an access that the reset cut short
(section Access timing gives the bound). A write to VERSION ends with
PSLVERR and changes nothing.

Releases 1.0 and 1.1 end every access to 0x00C with PSLVERR, so a driver
that reads VERSION once presetn is released knows the release: PSLVERR means
release 1.x, and a BASE of 2 or more release 2.0 or later. Release 1.1 cannot
be told from release 1.0 by any register, and a release 1.0 part reads
STATUS bits 5 and 6 as 0. ID keeps its release 1.x value and timing. METAL
tells release 2.1 (1) from release 2.0 (0), and a release 2.0 part reads
STATUS bits 7 and 8 as 0. A BASE of 3 tells release 3.0, whose bus side
takes each reset as section Resets states. Releases 2.0 and 2.1 raise
apb_pready for a waiting access at the first rising pclk edge at which rst_n
is low.

Resets
------

=============  ===============================================================================
Reset          Effect
=============  ===============================================================================
rst_n alone    Clears the datapath, the solver, the block counter, the coefficients, the
               status and every setting in both clock domains (the defaults below). While
               rst_n is low and during the initialization sweep after it, out* are zero,
               out_strobe is 0, both input strobes are ignored and every APB access but
               a VERSION read ends with PSLVERR, from the third rising pclk edge at which
               rst_n is low as stated below. The sweep ends at most 270 clk cycles after
               rst_n rises; the first strobes accepted after it start block 0.
presetn alone  Resets the APB slave. No setting, coefficient or status bit changes, and
               the canceller runs on without a break in out*. While presetn is low
               apb_pready and apb_pslverr are 0 and apb_prdata is zero, and from the third
               rising pclk edge at which presetn is low no access is taken, as stated
               below. A write cut by presetn takes full effect if its request had
               crossed, and none otherwise, and which is free. The first access after
               presetn rises is served normally, with wait states until the slave has
               seen presetn rise and the handshakes are idle.
=============  ===============================================================================

Both resets assert asynchronously. A reset may come in mid-traffic, and the
other domain carries on as stated.

The bus side takes each reset at pclk edges, through two-flop synchronizers.
An access ends at the rising pclk edge at which apb_pready is sampled high.

rst_n alone: let X1 be the first rising pclk edge at which rst_n is low. The
bus side's handshakes and its view of the sample side's readiness clear
after X2.

- An access that the slave takes at X1 or X2 (its setup phase sampled there
  with no other access in progress) is served as before rst_n. A read of ID,
  VERSION or a settings register ends OKAY with the register's value, an
  access refused on the bus side (section APB) ends with PSLVERR without wait
  states, and any other access ends with PSLVERR at X4 and changes nothing.
- An access still waiting at X1 ends with its answer (a read with its data)
  at X2 or X3 if it would have ended there without rst_n, and otherwise with
  PSLVERR at X4. A settings write that so ends OKAY is then cleared by rst_n
  with every other setting.
- An access whose setup phase is sampled at X3 or later, while rst_n is low
  or until the bus side has seen the sweep after it end (section Access
  timing), ends with PSLVERR without wait states, a VERSION read aside.

In test_mode both views take their reset straight from the pin, so an
access still waiting at X1 ends with PSLVERR at X2, and one whose setup
phase is sampled at X1 or later ends with PSLVERR without wait states, a
VERSION read aside.

presetn alone: let Y1 be the first rising pclk edge at which presetn is low.
apb_pready, apb_pslverr and apb_prdata clear at once, and the slave's state
clears after Y2. Up to then an access in progress, or one whose setup phase
is sampled at Y1 or Y2, goes on with no answer at the ports, and takes full
effect or none as stated in the table. From Y3 until the slave has seen
presetn rise, no access is taken. apb_pready and apb_pslverr are released at
the second rising pclk edge after presetn rises, and the slave takes no
access before the fifth.

In silicon each synchronizer can take one pclk edge more, so each of X2, X3,
X4, Y2 and Y3 above can come one edge later. The testbench places accesses
to the edge as stated.

APB
---

The interface follows APB with wait states and error responses. An access
is word-aligned (apb_paddr[1:0] is ignored). apb_prdata, apb_pready and
apb_pslverr come from pclk registers. Registers marked *settings* live on the
bus side and are read back at once. All other registers and the coefficient
memory live in the sample clock domain, and an access to them takes wait
states while it crosses. The settings handshake follows the two-state-machine
scheme of the reference paper on high-speed reconfigurable computation for
space instrumentation (section IV.B): a write captures the whole bundle of
settings in a holding copy, a request crosses to the sample domain, the
sample side copies the bundle and acknowledges, and the write completes when
the acknowledge returns. The bundle waits there and is applied at the next
block boundary.

An access ends with PSLVERR, and changes nothing, when it addresses no
register, writes a read-only register, writes a DELAY register with a value
outside 4 to 512 (the whole written word is compared, so a legal value in
bits 9:0 with higher bits set is refused), happens while rst_n or the
initialization sweep is active (a VERSION read aside; section Resets gives
the first edges after rst_n falls), or is refused during BIST as stated
below.

Access timing
~~~~~~~~~~~~~

The sample side acts on an access to STATUS, BLOCKS, BIST or the coefficient
memory at one clk edge, its sample edge. Let P be the rising pclk edge that
samples the first cycle of the access phase. For an access that starts at
least one idle pclk cycle after the previous access or settings write ended,
the sample edge is the third rising clk edge after P. An access set up back
to back can be taken a pclk cycle later, while the handshake of the one
before is still busy. Then:

- the access ends with PSLVERR when the initialization sweep runs in the clk
  cycle that ends at the sample edge,
- a read returns the register as it stands in the cycle that begins at the
  sample edge, and
- a BIST start raises BIST.BUSY two edges after the sample edge.

A STATUS write clears the sticky bits whose write-data bits are 1 (RX_ERR,
TX_ERR, OVERRUN, RX_CLIP0, RX_CLIP1, OUT_RANGE0, OUT_RANGE1) at the edge
after its sample edge, so
a read with the same sample edge still returns them set. A bit set at that
edge stays set: the set wins over the clear. A bit set at the sample edge or
earlier is cleared.

An access that the slave takes with both handshakes idle ends after at most
8 wait states at the clock rates of this page (a coefficient read that waits
behind the solver), except a coefficient access whose sample edge is B+2,587
(section Memory BIST), which waits for the sweep after BIST and takes up to
100. An access set up while a handshake is still busy first waits for it:
up to two pclk cycles more after a back-to-back access, four more for the
first access after presetn rises (section Resets), and, after presetn, to
the end of any access that it cut and that is still crossing.

The count holds where no clk edge falls within 0.3 ns of P. In silicon a
synchronizer can take one cycle more, so software must not rely on it. The
testbench uses it to place reads to the cycle.

The bus side also refuses every access, to any register but a VERSION read,
until it has seen the sweep end. It learns of the end through a synchronizer, up to 20 clk
cycles after the sweep's last cycle, so an access that starts in that span
ends with PSLVERR before it reaches the sample side, and changes nothing.
The first access that the bus side takes after rst_n or after BIST is
therefore served as above, with its sample edge at least one edge after the
sweep's last cycle.

Register map
------------

========  =========  ====  =========  =======================================================
Address   Name       Kind  Reset      Fields
========  =========  ====  =========  =======================================================
0x000     ID         RO    see text   31:8 0x494353, 7:0 TAPS
0x004     CTRL       RW    0          0 ENABLE (canceller on), 1 ADAPT (adaptation on);
                                      settings
0x008     SOLVER     RW    8          5:0 N_U, solver updates a branch and block (1 to 8;
                                      larger values are for test and may diverge); settings
0x00C     VERSION    RO    see text   7:0 METAL, 15:8 BASE, 31:16 zero; constants of the
                                      release, answered on the bus side (from release 2.0;
                                      0x200 at release 2.0, 0x201 at release 2.1, 0x300
                                      at release 3.0)
0x010     DELAY00    RW    4          9:0 D of path 0 to 0, 4 to 512; settings
0x014     DELAY10    RW    4          9:0 D of path 1 to 0; settings
0x018     DELAY01    RW    4          9:0 D of path 0 to 1; settings
0x01C     DELAY11    RW    4          9:0 D of path 1 to 1; settings
0x020     STATUS     RW1C  0          0 RX_ERR, 1 TX_ERR, 2 OVERRUN (sticky, write 1 to clear);
                                      3 PENDING (RO, settings waiting for a boundary);
                                      4 BIST_BUSY (RO); 5 RX_CLIP0, 6 RX_CLIP1 (sticky,
                                      write 1 to clear; from release 1.1); 7 OUT_RANGE0,
                                      8 OUT_RANGE1 (sticky, write 1 to clear; from release
                                      2.1)
0x024     BLOCKS     RO    0          15:0 blocks completed, 31:16 branch solves completed,
                                      counted when the solver finishes (a solve that a
                                      restart, an overrun or BIST stops counts no branch);
                                      both wrap
0x028     BIST       RW    0          write 0 START; read 0 BUSY, 1 DONE, 2 FAIL,
                                      16:8 failing macro
0x400     COEF       RW    0          coefficient m at 0x400 + 4m, m < 4*TAPS: 31:16 I,
                                      15:0 Q, Q2.14
========  =========  ====  =========  =======================================================

Coefficient m belongs to path t to r and tap k with m = (2r + t)*TAPS + k,
so 0x400 holds tap 0 of path 0 to 0 and path 1 to 0 follows it. A SOLVER
value of 0 is taken as 1. CTRL, SOLVER and DELAY read back their fields as
written, a SOLVER of 0 included, and zero elsewhere. The failing-macro bits
of BIST are, from bit 8: u_path_00, u_path_10, u_path_01, u_path_11,
u_rcorr_ram0, u_rcorr_ram1, u_resid_ram0, u_resid_ram1, u_coef_ram.

Where requests meet
-------------------

=======================================  ==================================================================
Case                                     Outcome
=======================================  ==================================================================
Coefficient memory: solver, loader and   The solver has priority, then the loader, then APB, which waits.
APB                                      An APB write lands in the memory at once and is broadcast with the
                                         next broadcast. If the solver updates the same coefficient in the
                                         same block, whether the APB value or the solved one survives is
                                         free. With adaptation off, an APB write is used from the second
                                         block boundary after it at the latest.
Settings written mid-block               Applied at the block start that section Blocks and adaptation gives.
                                         Two writes in one block: the last one wins, as a whole bundle.
Settings write during BIST               A write that sets CTRL.ENABLE ends with PSLVERR.
BIST start                               Refused with PSLVERR while the canceller is enabled or a settings
                                         write that enables it is waiting for its block, while BIST runs,
                                         and during the initialization sweep.
Coefficient access during BIST           Ends with PSLVERR.
BIST start and the broadcast             A swap raised at or before the edge at which BUSY rises stays, and
                                         the partitions take its set at the end of the block. A broadcast
                                         still running at that edge is cut, and the partitions keep their
                                         active sets to the first broadcast after BIST.
BIST start and a solve                   The solver stops, and BIST clears the memory. Whether the block's
                                         broadcast had ended is free.
Solver overrun                           The solver stops at block cycle 1,508 - 4*TAPS, and a STATUS read
                                         whose sample edge is E0 + 1,511 - 4*TAPS (E0 + 1,487 at TAPS 6) of the
                                         solving block or later returns OVERRUN set. No swap follows the
                                         block, and the partitions keep their coefficients for one more block.
                                         What the solver wrote before it stopped stays in the memory and is
                                         broadcast with the next block.
Strobe error and block boundary          The restart wins: the block is discarded and its swap skipped, unless
                                         the block has passed its sample at position 254, whose swap has then
                                         been made.
rst_n during BIST                        BIST stops, BUSY and DONE clear, and the sweep rewrites the RAMs.
Sticky status set and a STATUS write     At the edge after the write's sample edge, a set of RX_ERR, TX_ERR,
that clears it                           OVERRUN, RX_CLIP0, RX_CLIP1, OUT_RANGE0 or OUT_RANGE1 wins over the
                                         clear, and the bit stays set. A set at the sample edge or earlier is
                                         cleared.
=======================================  ==================================================================

Memory BIST
-----------

Writing 1 to BIST.START with the canceller disabled runs a March C- test on
all nine SRAMs at once through their BIST ports, on clk. A write of 0 starts
nothing, and is never refused for the canceller's state or a running BIST. A
run always takes the same number of cycles, whether a macro fails or not.
The table counts them in clk edges from B, the edge at which BUSY rises,
which is two edges after the sample edge of the write (section APB, Access
timing).

===============  ====================================================================
Edge             Event
===============  ====================================================================
B                BUSY (BIST bit 0, STATUS bit 4) rises. DONE, FAIL and the
                 failing-macro bits clear. The solver, the loader and the coefficient
                 memory stop.
B+2,587          BUSY falls and DONE rises. FAIL says whether any macro failed, and
                 the failing-macro bits say which.
B+2,588          The initialization sweep starts. It runs for 256 cycles, to the cycle
                 that begins at B+2,843, and leaves the coefficient memory at zero.
===============  ====================================================================

A read therefore sees BUSY when its sample edge lies from B to B+2,586, and
DONE from B+2,587 on. An access to STATUS, BLOCKS or BIST ends with PSLVERR
when its sample edge lies from B+2,589 to B+2,844, because the sweep then
runs in the cycle before it. A coefficient access ends with PSLVERR when BUSY
or the sweep is set in the cycle that begins at its sample edge, or the
sweep runs in the cycle before it. Every register but VERSION is refused by the bus
side too while its synchronized view of the sweep is set (Access timing), so
for ID and the settings registers, and at the end of the sweep for every
register, the span can start and end up to 20 cycles later. A VERSION read
ends OKAY throughout BIST.

The canceller keeps running during BIST. out* follow the receive stream and
blocks are counted, but no solve or broadcast starts in a block that begins
while BUSY or the sweep is set. Strobes sampled at edges B+2,588 to B+2,843
are ignored, and the first rx strobe after that starts block 0 with a
restart. An rx strobe sampled at B+2,587, the last edge before the sweep,
still gives out_strobe, but its cancelled value is not specified. Strobe
checking stops with the sweep, and a strobe that falls due in its first cycle
may still be flagged as missing. The partitions keep their active sets until
the first broadcast after the sweep (section Where requests meet gives the
broadcast that BIST cuts). DONE stays until the next start or rst_n.

SRAM pins
---------

Each of the nine SRAMs has a functional port and a BIST port, and A_BIST_EN
selects between them at every rising edge of clk (the kit's SRAM datasheet,
section Operation Tables). An access is an edge at which the selected port
has its MEN high together with REN or WEN. The block keeps to these rules at
the pins of every macro, and on each port of a two-port macro:

1. There is no functional access (A_MEN with A_REN or A_WEN) at an edge at
   which A_BIST_EN is high.
2. A_BIST_EN has the same value at the edge before and at the edge after
   every access, functional or BIST, as at the access itself. No access
   falls on the last edge before A_BIST_EN changes or on the first edge
   after it, so A_BIST_EN is steady for one cycle on each side.
3. A_DLY and B_DLY are tied to 1.
4. In test_mode every MEN and BIST MEN is held low.

rst_n is the only exception to rule 2. It may cut a BIST run at any edge,
and it drops A_BIST_EN at once, so the edge before may carry a BIST access.
The contents of the SRAMs are then not kept. The initialization sweep that
follows rewrites the coefficient, residual and correlation RAMs, and a held
path reads the delay line as zeros until its own writes have replaced them.

Output hold
-----------

Every output holds its value between the events below, in every cycle,
whether or not the value is in use then.

===========================  ==================================================================
Output                       Changes only
===========================  ==================================================================
out0_*, out1_*               in a cycle with out_strobe, and to zero while rst_n is low
apb_prdata                   at the pclk edge that raises apb_pready, and to zero while presetn
                             is low
apb_pready, apb_pslverr      high only for the cycle that ends an access phase, and low while
                             presetn is low; apb_pslverr only together with apb_pready
===========================  ==================================================================

With apb_pready high, apb_prdata carries the data of a read that ends OKAY,
and zero for a write and for any access that ends with PSLVERR. It then
holds that value until the next response, so outside an access it shows the
data of the last response, or zero after presetn.

Throughput and latency
----------------------

The block takes one complex sample a stream every six cycles, without
stalls, and returns one cancelled sample a branch every six cycles, three
cycles after its input.

=====================  ==========  =====
Figure                 Limit       Value
=====================  ==========  =====
cycles per sample      6           6
latency (cycles)       at most 4   3
=====================  ==========  =====
