Brezice-LTSSM interface
=======================

This manual gives what is seen at the ports and registers of the two levels,
``brezice_tile`` and ``brezice_cluster``. The tile is the downstream side of
every link: it leads Configuration, assigns link and lane numbers and decides
width and reversal. The link partner follows. Timing and clocking are given
in the Brezice-LTSSM plan.

Conventions
-----------

Lane and slot buses are packed with lane 0 in the low bits. Lane ``l`` of
``pipe_rx_data`` is ``pipe_rx_data[32*l+31:32*l]``, its sync field is
``pipe_rx_sync[2*l+1:2*l]`` and its rate code is ``pipe_rate[3*l+2:3*l]``.
Per-link buses are packed the same way with link 0 in the low bits. At the
cluster, tile ``t`` owns PHY lanes ``8t`` to ``8t+7``, logical slots ``8t`` to
``8t+7`` and links ``4t`` to ``4t+3``.

Symbol ``n`` of a 32-bit word is bits ``8n+7:8n``. Symbol 0 is sent first.
Rate codes are 0 (Gen1, 2.5 GT/s) to 4 (Gen5, 32 GT/s).

Tile ports
----------

Clocks, reset and test
~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ==========================================================
port                      dir   function
========================= ===== ==========================================================
``pclk``                  in    PIPE clock, 1.0 GHz
``prst_n``                in    reset of the ``pclk`` domain, active low, synchronous to ``pclk``
``tclk0`` .. ``tclk3``    in    test clocks, one per phase group, 100 MHz, ``tclkG`` rises at 2.5 x G ns
``test_mode``             in    1 selects the test clocks for every flop, static
``scan_en``               in    1 shifts the scan chains and opens every clock gate
``scan_in[15:0]``         in    chain inputs, chain ``c`` is clocked by ``tclk(c div 4)``
``scan_out[15:0]``        out   chain outputs, from each chain's lockup latch
========================= ===== ==========================================================

``prst_n`` is registered in the tile and once more in each unit. Let *t* be
the first cycle at whose end ``prst_n`` is sampled low. The units are in reset
from cycle *t* + 2, and from cycle *t* + 3 until the tile leaves reset every
output except the data and sync words holds its reset value.
``ll_tx_ready``, ``ll_tx_os_req``, ``ll_rx_valid``, ``ll_link_up``,
``pipe_tx_valid``, ``pipe_eq_req`` and the events are then low, and every lane
is in electrical idle at Gen1. The status reads Detect.Quiet, Gen1, width 0
and bifurcation x8, with nothing pending, and x8 with the identity steering
is in force. ``ll_tx_ready`` is low from cycle *t* + 2, so no word is
accepted while the LTSSM behind the port is in reset.
Words accepted in cycle *t* - 1 or later are not sent. If *u* is the first
cycle at whose end ``prst_n`` is sampled high again, the units leave reset and
run from cycle *u* + 2. Every LTSSM starts in Detect.Quiet, and a link accepts
its first word only after it has trained to L0.

PIPE, south edge
~~~~~~~~~~~~~~~~

============================ ===== ===========================================================
port                         dir   function
============================ ===== ===========================================================
``pipe_rx_data[255:0]``      in    received word per lane
``pipe_rx_sync[15:0]``       in    Gen3+: block sync header on the block's first word, 00 on the
                                   other three. Gen1/2: K flags of symbols 1 and 0
``pipe_rx_valid[7:0]``       in    the lane's word is valid this cycle
``pipe_rx_elecidle[7:0]``    in    the lane's receiver sees electrical idle
``pipe_rx_detected[7:0]``    in    receiver detection found a far-end termination on the lane
``pipe_tx_data[255:0]``      out   transmitted word per lane
``pipe_tx_sync[15:0]``       out   as ``pipe_rx_sync``
``pipe_tx_valid[7:0]``       out   the lane's word is valid this cycle
``pipe_tx_elecidle[7:0]``    out   the lane's transmitter is in electrical idle
``pipe_rate[23:0]``          out   rate code per lane
``pipe_eq_req[7:0]``         out   equalization request per lane
``pipe_eq_ack[7:0]``         in    equalization complete per lane
============================ ===== ===========================================================

At Gen3 and above a lane carries 130-bit blocks as four words. The first word
has sync header 10 (data block) or 01 (ordered-set block) in ``sync[1:0]``.
At Gen1 and Gen2 a valid word carries two symbols in bits 15:0, bits 31:16
are zero, and ``sync[n]`` is the K flag of symbol ``n``. A received set may
begin in either symbol of a word.

The tile paces ``pipe_tx_valid`` per link from a frame counter that runs
while the link's lanes are out of electrical idle:

====== ===================================== ======================
rate   valid cycles                          valid words per 1000
====== ===================================== ======================
Gen1   one in 8                              125
Gen2   one in 4                              250
Gen3   16 in 65 (counter 0, 4, .. 60)        246
Gen4   32 in 65 (counter 0, 2, .. 62)        492
Gen5   64 in 65 (counter 0 .. 63)            984
====== ===================================== ======================

``pipe_rx_valid`` is taken as the PHY gives it, and its gaps may fall in
different cycles on different lanes. At Gen3+ the receiver starts a block at
every valid word whose sync field is not 00. The words of a block with header
11, and words after the fourth that bring no new header, belong to no block
and are passed on without descrambling.

A rate change made by an LTSSM reaches ``pipe_rate`` at least six cycles
after ``pipe_tx_elecidle`` has risen on the link's lanes, and the lanes stay
in electrical idle until the new rate is in use.

Link layer, north edge
~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ===========================================================
port                         dir   function
============================ ===== ===========================================================
``ll_rx_data[255:0]``        out   received word per logical slot, descrambled
``ll_rx_sync[15:0]``         out   its sync header or K flags, as at the PIPE
``ll_rx_valid[7:0]``         out   the slot's word is valid
``ll_tx_data[255:0]``        in    word to send per logical slot
``ll_tx_sync[15:0]``         in    Gen1/2: K flags of symbols 1 and 0. Gen3+: not used
``ll_tx_valid[7:0]``         in    the slot offers a word
``ll_tx_ready[3:0]``         out   per link: a word offered on each of the link's slots this
                                   cycle is accepted
``ll_tx_os_req[3:0]``        out   per link: an ordered set is due
``ll_tx_os_ack[3:0]``        in    per link: the next data slot is the last before the set
``ll_link_up[3:0]``          out   per link: in L0
``ll_link_rate[11:0]``       out   per link: rate code in use
============================ ===== ===========================================================

Link ``k`` of width ``w`` owns logical slots ``k*w`` to ``k*w+w-1``, where
``w`` is 8, 4 or 2 for bifurcation x8, 2 x4 or 4 x2. In L0 slot ``k*w+i``
carries logical lane ``i`` of the link.

Receive. A valid word present at ``pipe_rx_*`` in cycle *t* appears on its
slot in cycle *t* + 5 when ``ll_link_up`` of its link is high in cycle
*t* + 5 and its logical lane is within the link's width. Data and ordered-set
blocks pass alike, with their sync fields. Data-block words and Gen1/2 data
symbols are descrambled. In every other cycle ``ll_rx_valid`` is low, so it
is high only in cycles in which ``ll_link_up`` of the slot's link is high.

Transmit. ``ll_tx_ready[k]`` is a registered output, and a cycle in which it
is high is a data slot of link ``k``. In a data slot the word on each of the
link's slots is accepted when its ``ll_tx_valid`` is high. When it is low, an
idle word (00000000h, scrambled like data) is sent in its place. Every
accepted word leaves on ``pipe_tx_*`` exactly once, in order, four cycles
after it was accepted. A word on a slot at or above the link's trained width
is ignored. At Gen1/2 bits 31:16 of ``ll_tx_data`` are ignored.

The lanes also send idle words while ``ll_tx_ready`` is low. They do so in
Config.Idle and Recovery.Idle, and as L0 is entered or left, as described
below. ``ll_tx_ready`` is therefore low in the valid gaps, during ordered sets
and these idle words, outside L0 and in reset.

At Gen3+ every four consecutive data slots form one data block, and the tile
sets its sync header. ``ll_tx_ready`` rises at the earliest in the cycle
after ``ll_link_up`` rises. At Gen3+ the idle block that is open, or opens,
in the cycle in which ``ll_link_up`` rises is completed with idle words, and
the first data slot opens the next block. When the link leaves L0,
``ll_tx_ready`` is low from the cycle in which ``ll_link_up`` falls. If that
cycle is valid and no set is being sent, it carries an idle word. At Gen3+
idle words then complete the open block, and the tile ends the data stream
with an EDS token (1Fh, 80h, 90h, 00h) as the last word of that block on
every lane of the link. When no block is open, one idle block is sent with
EDS as its last word. This is also the case when the idle word of that cycle
ends a block. The first ordered set follows. The token is scrambled like data.
A stream that the link layer has already ended for an acknowledged SKP set
gets no second EDS. Config.Idle and Recovery.Idle end their idle
data in the same way when they leave for Hot Reset or Disabled.

Ordered-set handshake. The tile sends a SKP ordered set only when the link
layer has made room for it. The tile counts data blocks at Gen3+ and data
slots at Gen1/2. The count starts on entry to L0, restarts when a set is sent
and stops at its due point, 369 blocks or 588 slots. ``ll_tx_os_req[k]`` rises
in the cycle after the data slot that brings the count to the due point and
stays high until the acknowledge. The link layer ends its packet, places the
EDS token at Gen3+, and raises ``ll_tx_os_ack[k]`` for one cycle in a data
slot in which the request is high. At Gen3+ only the third slot of a block
counts. An acknowledge in any other cycle is ignored. The next data slot after
the acknowledge is the last before the set, and the set follows in the next
valid cycles. The request falls two cycles after the acknowledge, and at Gen3+
the first data slot after the set opens a new block. With the earliest
acknowledge the sets are 370 blocks (590 slots) apart. A later acknowledge
lengthens only the interval in which it falls.

``ll_tx_os_req`` is low whenever ``ll_link_up`` is low. Leaving L0 withdraws
the request, and an acknowledged set that has not started by the cycle in
which ``ll_link_up`` falls is not sent.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

These ports run on ``pclk`` and come from, or go to, the cluster's register
slice of the tile.

============================== ===== =========================================================
port                           dir   function
============================== ===== =========================================================
``cfg_valid``                  in    configuration has been loaded since the ``pclk`` domain
                                     left reset; every LTSSM stays in Detect.Quiet while low
``cfg_bifurcation[1:0]``       in    0 x8, 1 2 x4, 2 4 x2, 3 acts as x8
``cfg_steer[23:0]``            in    physical lane for each logical position, 3 bits each
``cfg_fast_train``             in    Polling.Active sends 16 TS1 in place of 1024
``cfg_target_rate[11:0]``      in    per link: highest rate code to train to, 5 to 7 act
                                     as 4
``cfg_target_width[15:0]``     in    per link: 1, 2, 4 or 8, capped at the bifurcation
                                     width. Other values act as the next lower of these,
                                     and 0 as 1
``cfg_hot_reset[3:0]``         in    per link: direct Hot Reset, and hold the link in Hot
                                     Reset or Detect.Quiet while high
``cfg_disable[3:0]``           in    per link: direct Disabled, and hold it while high
``cfg_retrain[3:0]``           in    per link: one-cycle pulse, retrain from L0
``timeout_tick``               in    one-cycle pulse from the cluster's prescaler
``sts_ltssm_state[19:0]``      out   per link: state code, table below
``sts_link_width[15:0]``       out   per link: 0 from the second cycle of Detect.Quiet,
                                     and from a bifurcation or steering change, until
                                     the next Config.Linkwidth.Accept, which sets it to
                                     the width chosen (1, 2, 4 or 8)
``sts_link_rate[11:0]``        out   per link: rate code in use
``sts_reversed[3:0]``          out   per link: lane reversal in use
``sts_bifurcation[1:0]``       out   bifurcation in force, as written, so 3 reads 3
``sts_cfg_pending``            out   a bifurcation or steering value waits to be applied
``evt_link_up[3:0]``           out   one-cycle pulse on entry to L0 while the link is not
                                     up, in the first cycle in which ``sts_ltssm_state``
                                     shows the state. The link is up from this pulse to its
                                     next ``evt_link_down``
``evt_link_down[3:0]``         out   one-cycle pulse on entry to Detect.Quiet, Hot Reset or
                                     Disabled while the link is up, in the first cycle in
                                     which ``sts_ltssm_state`` shows the state
============================== ===== =========================================================

Cluster ports
-------------

The cluster has ``pclk``, ``hclk``, ``prst_n`` (asynchronous, active low),
``hresetn`` (AHB reset, deasserted on an ``hclk`` edge), ``irq``,
``tclk0`` to ``tclk3``, ``test_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``. Its ``pipe_*`` and ``ll_*`` ports are those of the tile,
eight times as wide (``pipe_rx_data[2047:0]``, ``ll_tx_ready[31:0]``,
``ll_link_rate[95:0]`` and so on), with tile ``t`` on its slice.

AHB-Lite slave:

======================== ===== ====================================================
port                     dir   function
======================== ===== ====================================================
``ahb_hsel``             in    slave select
``ahb_haddr[11:0]``      in    byte address
``ahb_htrans[1:0]``      in    IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``           in    write
``ahb_hsize[2:0]``       in    transfer size, only 010 (word) is accepted
``ahb_hwdata[31:0]``     in    write data
``ahb_hready``           in    the previous transfer has ended
``ahb_hrdata[31:0]``     out   read data
``ahb_hreadyout``        out   the slave's transfer ends
``ahb_hresp``            out   ERROR
======================== ===== ====================================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high. Every transfer has a fixed number of wait states.

================ ============ ====================================================
transfer         wait states  response
================ ============ ====================================================
read             4            OKAY, with ``ahb_hrdata`` valid in the last cycle
write            1            OKAY. The write is posted.
ERROR            1            OKAY wait, then the two ERROR cycles
IDLE, BUSY       0            OKAY
================ ============ ====================================================

A posted write changes its register at most one cycle after its data phase
ends, so a read in the next transfer returns the new value. ERROR is given
for an address that no register decodes, a size other than word, a
misaligned address, and a read of a ``pclk``-side status register (TILE_STS,
LINK_STS) while the ``pclk`` domain is in reset. A write that gets ERROR
changes nothing. While ``hresetn`` is low ``ahb_hreadyout`` is high,
``ahb_hresp`` is OKAY and no transfer is taken. The first address phase
after ``hresetn`` rises is accepted.

Registers
---------

============== ========================= ====== ===========================================
address        register                  access contents
============== ========================= ====== ===========================================
000h           ID                        RO     42525A01h
004h           PRESCALE                  RW     19:0 tick period minus one, reset 999999
008h           TRAIN_CTRL                RW     0 fast_train, reset 0
00Ch           IRQ_STATUS                RO     bit t: tile t has an enabled event pending
100h + 80h t   TILE_CFG                  RW     1:0 bifurcation, reset 0
104h + 80h t   TILE_STEER                RW     23:0 steering, reset FAC688h (identity)
108h + 80h t   TILE_STS                  RO     1:0 bifurcation in force (as written, so 3 reads
                                                3), 4 pending, 8 cfg_valid
140h + 80h t   LINK_CTRL, link 0         RW     2:0 target rate (reset 4), 7:4 target width
  + 10h k      (link k)                         (reset 8), 8 hot_reset, 9 disable, 16 retrain
                                                (write 1 to pulse, reads 0)
144h + 80h t   LINK_STS                  RO     4:0 state, 11:8 width, 14:12 rate, 15 reversed,
  + 10h k                                       16 link up (``ll_link_up``, in L0)
148h + 80h t   LINK_EVT                  W1C    0 link up, 1 link down
  + 10h k
14Ch + 80h t   LINK_EVT_EN               RW     0 link up, 1 link down, reset 0
  + 10h k
============== ========================= ====== ===========================================

Unlisted bits read 0 and ignore writes, and writes to read-only registers
are ignored. Every other address below 1000h gives ERROR.

Status. TILE_STS and LINK_STS read copies of the tile's status outputs. Each
slice takes snapshots of them on ``pclk`` and moves them to ``hclk`` in a
continuous loop. A read returns a snapshot taken at most 25 ns before the read
ends. The exception is the time just after a reset of either domain: until
the first snapshot arrives, about eight ``hclk`` cycles after the release, a
read returns the tile's reset state (Detect.Quiet, width 0, Gen1, nothing
pending, ``cfg_valid`` 0).

Configuration path. A write to PRESCALE, TRAIN_CTRL, TILE_CFG, TILE_STEER or
LINK_CTRL updates the register and is carried to ``pclk`` as held data loaded
by a synchronized request. Writes that arrive while a transfer to ``pclk`` is
in flight are merged, and the ``pclk`` side always ends with the last value
written. Each transfer that carries one or more writes of 1 to
LINK_CTRL.retrain gives one ``cfg_retrain`` pulse. ``timeout_tick`` pulses
once every PRESCALE + 1 ``pclk`` cycles. A PRESCALE value that differs from
the one in force restarts the count when it arrives, and the next tick
follows PRESCALE + 1 cycles later. Links are specified to train with
PRESCALE 191 or more, because Config.Idle and Recovery.Idle can time out one
tick period after entry when their first tick comes at once, and at Gen1
they need up to 192 cycles: 128 for 16 idle words and up to one 64-cycle TS
more for a far end one set behind. Lower values only serve to test the
timeouts.

Events. An ``evt_link_up`` or ``evt_link_down`` pulse sets its LINK_EVT bit.
A write of 1 clears a bit. An event that arrives in the same cycle as the
clearing write wins, and the bit stays 1. ``irq`` and IRQ_STATUS follow the
LINK_EVT bits and their enables two ``hclk`` cycles later. After the write
that clears the last enabled event, ``irq`` falls within three cycles of the
end of the write, so a read that follows that write ends with ``irq`` low.

Bifurcation and steering
------------------------

A new ``cfg_bifurcation`` or ``cfg_steer`` value is pending until every LTSSM
of the tile is quiescent, and is then applied in one cycle. An LTSSM is
quiescent in Detect.Quiet once its rate is back at Gen1, and in Disabled once
its EIOS has been sent and the receivers of its lanes are in electrical idle.
In both states its lanes must also have been in electrical idle for eight
cycles, counted at the LTSSM's transmit command, four cycles ahead of
``pipe_tx_elecidle``, after the last word of every lane. A value is therefore
applied at least six cycles after ``pipe_tx_elecidle`` has risen on the lanes
of such a link, and no lane changes its rate or its link while the last words
of its link are still leaving. A link that the bifurcation in force does not
use stays in Detect.Quiet. While a value is pending, the old one stays in
force, ``sts_cfg_pending`` is high, and links in Detect.Quiet stay there. A
value written back to the one in force clears the pending state.

The tile compares its registered inputs with the value in force in every
cycle. ``sts_cfg_pending`` is high in cycle *n* + 2 when ``cfg_bifurcation``
and ``cfg_steer`` in cycle *n* differ from the value in force, unless a value
is applied at the end of cycle *n* + 1. A value is applied at the end of a
cycle in which ``sts_cfg_pending`` is high and every LTSSM is quiescent,
provided that ``cfg_valid`` was high in the cycle before and the inputs still
differed from the value in force. From the next cycle ``sts_bifurcation``
shows the new bifurcation and ``sts_cfg_pending`` is low. Nothing is applied
while ``cfg_valid`` is low, so ``sts_cfg_pending`` then only shows whether the
inputs differ from the value in force. The comparison is with the value as it
was written, so a map that was replaced by the identity when it was applied is
not pending when it is written again, and the identity written after it is.

A reset of the ``pclk`` domain puts bifurcation x8 and the identity steering
(position ``i`` on lane ``i``, FAC688h) in force from cycle *t* + 3, whatever
was in force before. Every LTSSM is then quiescent, so a value loaded after
the reset is applied as soon as ``cfg_valid`` allows. For a value that
differs from x8 and the identity, stands at the inputs from cycle *c* - 2 on
and is followed by ``cfg_valid`` rising in cycle *c*:

=================== ============================================ ===============
cycles              ``sts_cfg_pending``                          in force
=================== ============================================ ===============
*u* + 3 to *c* + 1  high in cycle *n* when the inputs in cycle   x8, identity
                    *n* - 2 differ from x8 and the identity
*c* + 2 on          low                                          the new value
=================== ============================================ ===============

After a reset a value equal to x8 and the identity is not pending, even if
another value was in force before the reset. At the cluster the register
slice holds the tile's configuration inputs at their reset values while the
``pclk`` domain is in reset and until the configuration is loaded again, so
the tile's ``sts_cfg_pending`` rises only after that load.

Steering maps logical position ``i`` to physical lane ``cfg_steer[3i+2:3i]``.
Reversal of link ``k`` then maps its logical lane ``j`` to position
``k*w+w-1-j``. With ``STEER_SOURCES`` = 8 any lane can be reached. With 4, slot
``s`` reaches the lanes ``s``, ``7-s``, its reversal within an x4 group and its
reversal within an x2 pair. Each further source adds the next nearest lane by
distance, the lower lane first. A steering map in which a slot asks for a lane
it cannot reach, or in which two positions name one lane, is replaced as a
whole by the identity when it is applied. A link can be reversed only if,
for every position of its bifurcation group (8, 4 or 2 positions), the
mirrored slot can reach the position's lane. With ``STEER_SOURCES`` = 8 this
always holds.

Link training
-------------

Ordered sets
~~~~~~~~~~~~

At Gen3+ an ordered set is one block of 16 symbols with sync header 01. At
Gen1/2 it starts with COM (K28.5, BCh) and its symbols are sent two to a word.
At Gen3 and above these sets, and the equalization handshake, are this
design's own and differ from PCIe Base (TS symbols 6 to 9, EIEOS at 16 and
32 GT/s, SKP symbols 13 to 15), so the far end must use this layout.

========= =========================================== =============================================
set       Gen3+ symbols                               Gen1/2 symbols
========= =========================================== =============================================
TS1       1Eh, link, lane, N_FTS, rate, control,      COM, link, lane, N_FTS, rate, control,
          4Ah x 10                                    4Ah x 10
TS2       2Dh, then as TS1 with 45h x 10              COM, then as TS1 with 45h x 10
SKP       AAh x 12, E1h, 00h x 3                      COM, SKP (K28.0, 1Ch) x 3
EIOS      66h x 16                                    COM, IDL (K28.3, 7Ch) x 3
EIEOS     00h, FFh repeated                           not used
SDS       E1h, 55h x 15                               not used
========= =========================================== =============================================

The link and lane fields hold a number, or PAD (F7h, as K23.7 at Gen1/2).
N_FTS is 255. The rate symbol has bit ``r+1`` set for each rate code ``r``
that the sender supports, up to its target rate, and bit 7 set to ask for a
speed change. The control symbol has bit 0 for Hot Reset and bit 1 for
Disable Link. The tile sends link number ``k`` for link ``k``.

Scrambling
~~~~~~~~~~

At Gen3+ each lane scrambles data-block words with the Galois LFSR of
polynomial x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1. For each data bit, taken
from symbol 0 to symbol 3 and from bit 0 to bit 7 of each symbol, the bit is
XORed with LFSR bit 22, and the LFSR then shifts left by one with 210125h
XORed in when bit 22 was 1. The LFSR is loaded with the seed of its logical
lane number after every EIEOS and SDS block that is sent, and when the first
word of an EIEOS or SDS block arrives. Ordered-set blocks are not scrambled
and do not advance it.

========== ========= ========= ========= ========= ========= ========= ========= =========
lane       0         1         2         3         4         5         6         7
seed       1DBFBCh   0607BBh   1EC760h   18C0DBh   010F12h   19CFC9h   0277CEh   1BB807h
========== ========= ========= ========= ========= ========= ========= ========= =========

At Gen1/2 each lane uses the Galois LFSR of x^16 + x^5 + x^4 + x^3 + 1 in the
same way, with bit 15 as output and 0039h as feedback. COM loads it with
FFFFh for the next symbol. A SKP symbol leaves it unchanged. Every other
symbol advances it by eight bits. D symbols are scrambled, except those of a
TS1 or TS2, and K symbols never are.

Per-lane receive results
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane captures the link, lane, rate and control fields of every TS1 and
TS2 it receives, and counts how many TS of one type with equal fields have
arrived in a row, up to 8. A lane *holds* a TS when its last eight were equal.
Any other ordered set, except SKP, EIEOS and SDS, a TS that breaks off, a data
block at Gen3+ and a Gen3+ word that belongs to no block restart the count. A
received SKP set may carry one to five SKP symbols. A lane *receives idle*
after eight data words of 0 in a row (after descrambling). A cycle in which
``pipe_rx_elecidle`` is high restarts both counts, in order with the words
received around it, because the lane has lost symbol lock. Lanes that the link
does not use are ignored.

States
~~~~~~

``sts_ltssm_state`` codes. A timeout counts ``timeout_tick`` pulses from
entry to the state. "Sent" counts the whole ordered sets on the link that
began in the state. Lane results reach the LTSSM through registers, so every
state except the one-cycle states Detect.Active and Config.Linkwidth.Accept
acts on them from its eighth cycle on, and again from the eighth cycle after
a reversal of the numbering. ``sts_reversed`` changes two cycles after the
reversal, so the state changes at the earliest seven cycles after it. States
other than Config.Linkwidth.Start and Accept also act on a hold that began
before their entry. At Gen1/2 a lane therefore still holds the TS2 of the
last Configuration or Recovery when L0 is left, and the far end must enter
Recovery before 16 TS2 have been sent.

A set begins in the state from which its first word was chosen. The tile
chooses each word one cycle before the command that carries it, and the
command reaches ``pipe_tx`` four cycles later, so a set whose first word is on
``pipe_tx`` in cycle *t* began in the state that ``sts_ltssm_state`` shows in
cycle *t* - 5. A set whose first word is chosen as the state changes belongs
to the state left. After Recovery.Equalization at Gen3+, for example, the tile
chooses a TS1 in the last cycle of Recovery.Equalization, and its first word
is on ``pipe_tx`` four cycles after ``sts_ltssm_state`` first shows
Recovery.RcvrLock. That TS1 belongs to Recovery.Equalization, and the EIEOS
after it is the first set of Recovery.RcvrLock.

==== ======================= ============================================================
code state                   behaviour
==== ======================= ============================================================
0    Detect.Quiet            Lanes in electrical idle, rate Gen1. To Detect.Active after
                             12 ticks, or when a candidate lane leaves electrical idle.
                             Held while ``cfg_valid`` is low, while the link is unused,
                             while ``cfg_disable`` or ``cfg_hot_reset`` is high and while
                             a bifurcation or steering value is pending. The ticks count
                             from the end of the hold.
1    Detect.Active           One cycle. Candidates are the link's first target-width
                             positions. Those with ``pipe_rx_detected`` form the lane
                             set. None: Detect.Quiet. Else Polling.Active.
2    Polling.Active          Send TS1 (PAD, PAD). When 16 (or 1024) are sent and every
                             lane of the set holds a TS1 or TS2 with PAD link and lane:
                             Polling.Configuration. At 24 ticks, the set shrinks to the
                             lanes that hold one and the timeout starts again. With none
                             it goes to Detect.Quiet.
3    Polling.Configuration   Send TS2 (PAD, PAD). When 16 are sent and every lane holds
                             a TS2 (PAD, PAD): Configuration.Linkwidth.Start. 48 ticks:
                             Detect.Quiet.
4    Config.Linkwidth.Start  Send TS1 (link k, PAD). Once any lane of the set holds a
                             TS1 with link k, send two more TS1: Linkwidth.Accept.
                             24 ticks: Detect.Quiet. Entered from Recovery.RcvrCfg, the
                             set is first the link's first target-width positions. Here
                             and in Linkwidth.Accept a lane counts only with a hold that
                             began after entry, so a lane that holds a TS1 with link k
                             on entry must first lose that hold and gain a new one.
5    Config.Linkwidth.Accept One cycle. Width W is the largest of 8, 4, 2, 1, up to the
                             target width and the bifurcation width, such that positions
                             0 to W-1 (normal), or w-1 down to w-W (reversed), are all
                             in the set and hold a TS1 with link k. Normal order is taken
                             when both fit. The set becomes these W lanes, and the others
                             go to electrical idle after the set in flight.
                             Config.Lanenum.Wait, or Detect.Quiet when no W fits.
6    Config.Lanenum.Wait     Send TS1 (link k, lane number). When every lane holds a TS1
                             with link k: if all lane numbers match, Config.Complete; if
                             all match the opposite order and the link has the full
                             width of its bifurcation group, reverse the numbering and
                             stay. 24 ticks: Detect.Quiet.
7    Config.Complete         Send TS2 (link k, lane number). When 16 are sent and every
                             lane holds a TS2 with the same numbers: Config.Idle.
                             24 ticks: Detect.Quiet.
8    Config.Idle             At Gen3+ send one SDS, then idle data. When 16 idle words are
                             sent and every lane receives idle: L0. 2 ticks: Detect.Quiet.
9    L0                      Data. A directed retrain, Hot Reset or disable, a pending
                             speed change, or a TS1 held on any lane: Recovery.RcvrLock.
10   Recovery.RcvrLock       At Gen3+ send one EIEOS first and after every 32 TS. Send TS1
                             (with the speed-change bit while a change is wanted). When
                             every lane holds a TS1 or TS2 with link k and its lane
                             number: Recovery.RcvrCfg. 24 ticks: Detect.Quiet.
11   Recovery.RcvrCfg        Send TS2. When 16 are sent and every lane holds a TS2: to
                             Recovery.Speed if both sides set the speed-change bit (the
                             far end on every lane's held TS2), to Config.Linkwidth.Start
                             if the target width differs from the one in force at the
                             link's last Config.Linkwidth.Accept, else Recovery.Idle.
                             48 ticks: Detect.Quiet.
12   Recovery.Speed          Send one EIOS, then electrical idle for 1024 cycles. Change
                             the rate to the highest that both sides advertised. Then
                             Recovery.Equalization at Gen3+ if this rate has not been
                             equalized since Detect, else Recovery.RcvrLock.
13   Recovery.Equalization   Send as in Recovery.RcvrLock, and raise ``pipe_eq_req`` on
                             the link's lanes. A lane's ``pipe_eq_ack`` is kept until
                             the request falls, so a pulse is enough. Once every lane
                             has had one, lower the request: Recovery.RcvrLock.
                             24 ticks: Detect.Quiet.
14   Recovery.Idle           Directed Hot Reset: Hot Reset. Directed disable: Disabled.
                             Else as Config.Idle, to L0.
15   Hot Reset               Send TS1 with the Hot Reset bit for at least 2 ticks and
                             until ``cfg_hot_reset`` is low, then Detect.Quiet. Also
                             entered from Recovery.RcvrLock, Recovery.RcvrCfg and
                             Recovery.Idle when every lane holds a TS1 with the Hot
                             Reset bit.
16   Disabled                Send 16 TS1 with the Disable Link bit, one EIOS, then
                             electrical idle. Leave for Detect.Quiet once the EIOS has
                             been sent and ``cfg_disable`` is low. Also entered from
                             Config.Linkwidth.Start when ``cfg_disable`` is high, and
                             from Config.Linkwidth.Start, Config.Lanenum.Wait,
                             Config.Complete, Config.Idle, Recovery.RcvrLock,
                             Recovery.RcvrCfg and Recovery.Idle when every lane holds a
                             TS1 with the Disable Link bit.
==== ======================= ============================================================

A speed change is wanted in L0 when the target rate is above the rate in use
and the partner advertised a higher rate in its last TS. Once wanted in L0 or
Recovery.RcvrLock, a change stays wanted until Recovery.RcvrCfg is left or
Detect.Quiet is entered. The tile starts every link at Gen1 and changes to the
highest common rate in one step. If the partner does not set the speed-change bit in Recovery.RcvrCfg,
no change is wanted again until the link has passed Detect.Quiet or a retrain
is directed in L0. A retrain with a new target width runs Recovery and then
Configuration, which up-configures or downgrades the link. ``cfg_retrain``
outside L0 is ignored.

In L0 a link's lanes carry data, idle words and SKP ordered sets. Lanes
outside the link's width are in electrical idle. A lane that leaves a link's
set finishes the ordered set or Gen3+ block in flight, so its last word is
never later than the link's own, and then goes to electrical idle. A lane
that joins a set starts with the first word of an ordered set or Gen3+ data
block, or with a Gen1/2 data word, and stays in electrical idle until then.
