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
are zero, and ``sync[n]`` is the K flag of symbol ``n``.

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
different cycles on different lanes.

Link layer, north edge
~~~~~~~~~~~~~~~~~~~~~~

============================ ===== ===========================================================
port                         dir   function
============================ ===== ===========================================================
``ll_rx_data[255:0]``        out   received word per logical slot, descrambled
``ll_rx_sync[15:0]``         out   its sync header or K flags, as at the PIPE
``ll_rx_valid[7:0]``         out   the slot's word is valid, only in L0
``ll_tx_data[255:0]``        in    word to send per logical slot
``ll_tx_sync[15:0]``         in    Gen1/2: K flags of symbols 1 and 0. Gen3+: not used
``ll_tx_valid[7:0]``         in    the slot offers a word
``ll_tx_ready[3:0]``         out   per link: a word offered on each of the link's slots this
                                   cycle is accepted
``ll_tx_os_req[3:0]``        out   per link: an ordered set is due
``ll_tx_os_ack[3:0]``        in    per link: this data slot ends the data stream before the set
``ll_link_up[3:0]``          out   per link: in L0
``ll_link_rate[11:0]``       out   per link: rate code in use
============================ ===== ===========================================================

Link ``k`` of width ``w`` owns logical slots ``k*w`` to ``k*w+w-1``, where
``w`` is 8, 4 or 2 for bifurcation x8, 2 x4 or 4 x2. In L0 slot ``k*w+i``
carries logical lane ``i`` of the link.

Receive. In L0 every valid word of a link lane appears on its slot, data
and ordered-set blocks alike, with its sync field, five cycles after it was
present at ``pipe_rx_*``. Data-block words and Gen1/2 data symbols are
descrambled. Outside L0 ``ll_rx_valid`` is low.

Transmit. ``ll_tx_ready[k]`` is a registered output. A cycle in which it is
high is a data slot of link ``k``: the word on each of the link's slots is
accepted when ``ll_tx_valid`` of that slot is high, and an idle word
(00000000h, scrambled like data) is sent in its place when it is low. Every
accepted word leaves on ``pipe_tx_*`` exactly once, in order, four cycles
after it was accepted. ``ll_tx_ready`` is low in the valid gaps, while an
ordered set is sent, outside L0 and in reset. At Gen3+ every four
consecutive data slots form one data block, counted from the first data slot
after L0 is entered, and the tile sets its sync header.

Ordered-set handshake. A SKP ordered set falls due every 370 data blocks at
Gen3+ and every 590 data slots at Gen1/2. The tile raises ``ll_tx_os_req[k]``
when it falls due and holds it. The link layer ends its packet, places the
EDS token at Gen3+, and raises ``ll_tx_os_ack[k]`` for one cycle in a data
slot. The data slot after the acknowledge is the last before the set. At
Gen3+ an acknowledge counts only in the third slot of a block, so that the
set follows the block's fourth slot, and an acknowledge elsewhere is ignored.
The tile then lowers the request, drops ``ll_tx_ready`` and sends the set.
The next data slot starts a new block. An acknowledge without a request, or
outside a data slot, is ignored.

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
``cfg_target_rate[11:0]``      in    per link: highest rate code to train to
``cfg_target_width[15:0]``     in    per link: 1, 2, 4 or 8, capped at the bifurcation width
``cfg_hot_reset[3:0]``         in    per link: direct Hot Reset
``cfg_disable[3:0]``           in    per link: direct Disabled, and hold it while high
``cfg_retrain[3:0]``           in    per link: one-cycle pulse, retrain from L0
``timeout_tick``               in    one-cycle pulse from the cluster's prescaler
``sts_ltssm_state[19:0]``      out   per link: state code, table below
``sts_link_width[15:0]``       out   per link: 0 while not configured, else 1, 2, 4 or 8
``sts_link_rate[11:0]``        out   per link: rate code in use
``sts_reversed[3:0]``          out   per link: lane reversal in use
``sts_bifurcation[1:0]``       out   bifurcation in force
``sts_cfg_pending``            out   a bifurcation or steering value waits to be applied
``evt_link_up[3:0]``           out   one-cycle pulse on entry to L0 from another state
                                     than Recovery
``evt_link_down[3:0]``         out   one-cycle pulse on leaving L0 or Recovery for Detect,
                                     Hot Reset or Disabled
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
are high. BUSY and IDLE transfers get a zero-wait OKAY response. Every
register access inserts wait states, at most 8 ``hclk`` cycles. An ERROR
response takes two cycles, as AHB requires, and is given for an address that
no register decodes, a size other than word, a misaligned address, and a read
of a ``pclk``-side status register (TILE_STS, LINK_STS) while the ``pclk``
domain is in reset. A write that gets ERROR changes nothing. While
``hresetn`` is low ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and no
transfer is taken. The first address phase after ``hresetn`` rises is
accepted.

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
108h + 80h t   TILE_STS                  RO     1:0 bifurcation in force, 4 pending, 8 cfg_valid
140h + 80h t   LINK_CTRL, link 0         RW     2:0 target rate (reset 4), 7:4 target width
  + 10h k      (link k)                         (reset 8), 8 hot_reset, 9 disable, 16 retrain
                                                (write 1 to pulse, reads 0)
144h + 80h t   LINK_STS                  RO     4:0 state, 11:8 width, 14:12 rate, 15 reversed,
  + 10h k                                       16 link up
148h + 80h t   LINK_EVT                  W1C    0 link up, 1 link down
  + 10h k
14Ch + 80h t   LINK_EVT_EN               RW     0 link up, 1 link down, reset 0
  + 10h k
============== ========================= ====== ===========================================

Unlisted bits read 0 and ignore writes. Every other address below 1000h
gives ERROR. TILE_STS and LINK_STS are snapshots taken on ``pclk`` and are at
most 40 ``hclk`` cycles old when read. ``irq`` is high while any LINK_EVT bit
with its enable set is 1.

Configuration path. A write to PRESCALE, TRAIN_CTRL, TILE_CFG, TILE_STEER or
LINK_CTRL updates the register at once and is carried to ``pclk`` as held
data loaded by a synchronized request. Writes that arrive while a transfer to
``pclk`` is in flight are merged, and the ``pclk`` side always ends with the
last value written. LINK_CTRL.retrain becomes one ``cfg_retrain`` pulse for
each write of 1 that is carried. A write and a read of the same register in
consecutive transfers return the new value.

Events. An ``evt_link_up`` or ``evt_link_down`` pulse sets its LINK_EVT bit.
A write of 1 clears a bit; an event that arrives in the same cycle as the
clearing write wins, so the bit stays 1.

Bifurcation and steering
------------------------

A new ``cfg_bifurcation`` or ``cfg_steer`` value is pending until every LTSSM
of the tile is quiescent, and is then applied in one cycle. An LTSSM is
quiescent in Detect.Quiet, and in Disabled once its EIOS has been sent and its
lanes are in electrical idle. A link that the bifurcation in force does not
use stays in Detect.Quiet. While a value is pending, the old one stays in
force and ``sts_cfg_pending`` is high. A value written back to the one in
force clears the pending state.

Steering maps logical position ``i`` to physical lane ``cfg_steer[3i+2:3i]``.
Reversal of link ``k`` then maps its logical lane ``j`` to position
``k*w+w-1-j``. With ``STEER_SOURCES`` = 8 any lane can be reached. With 4, slot
``s`` reaches the lanes ``s``, ``7-s``, its reversal within an x4 group and its
reversal within an x2 pair. Each further source adds the next nearest lane by
distance, the lower lane first. A steering map in which a slot asks for a lane
it cannot reach, or in which two positions name one lane, is replaced as a
whole by the identity when it is applied.

Link training
-------------

Ordered sets
~~~~~~~~~~~~

At Gen3+ an ordered set is one block of 16 symbols with sync header 01. At
Gen1/2 it starts with COM (K28.5, BCh) and its symbols are sent two to a word.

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
lane number after every EIEOS and SDS block. Ordered-set blocks are not
scrambled and do not advance it.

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
Any other ordered set, except SKP, EIEOS and SDS, or a data block at Gen3+,
restarts the count. A lane *receives idle* after eight data words of 0 in a
row (after descrambling). Lanes that the link does not use are ignored.

States
~~~~~~

``sts_ltssm_state`` codes. A timeout counts ``timeout_tick`` pulses from
entry to the state. "Sent" counts whole ordered sets on the link.

==== ====================== ============================================================
code state                  behaviour
==== ====================== ============================================================
0    Detect.Quiet           Lanes in electrical idle, rate Gen1. To Detect.Active after
                            12 ticks, or when a candidate lane leaves electrical idle.
                            Held while ``cfg_valid`` is low, while the link is unused,
                            and while ``cfg_disable`` is high.
1    Detect.Active          One cycle. Candidates are the link's first target-width
                            positions. Those with ``pipe_rx_detected`` form the lane
                            set. None: Detect.Quiet. Else Polling.Active.
2    Polling.Active         Send TS1 (PAD, PAD). When 16 (or 1024) are sent and every
                            lane of the set holds a TS1 or TS2 with PAD link and lane:
                            Polling.Configuration. At 24 ticks, the set shrinks to the
                            lanes that hold one, and with none goes to Detect.Quiet.
3    Polling.Configuration  Send TS2 (PAD, PAD). When 16 are sent and every lane holds
                            a TS2 (PAD, PAD): Configuration.Linkwidth.Start. 48 ticks:
                            Detect.Quiet.
4    Config.Linkwidth.Start Send TS1 (link k, PAD). The set becomes the lanes that hold
                            a TS1 with link k, once any lane does: Linkwidth.Accept.
                            24 ticks: Detect.Quiet.
5    Config.Linkwidth.Accept One cycle. Width W is the largest of 8, 4, 2, 1, up to the
                            target width and the bifurcation width, such that positions
                            0 to W-1 (normal), or w-1 down to w-W (reversed), are all
                            in the set. Lanes outside it go to electrical idle.
                            Config.Lanenum.Wait.
6    Config.Lanenum.Wait    Send TS1 (link k, lane number). When every lane holds a TS1
                            with link k: if all lane numbers match, Config.Complete; if
                            all match the opposite order, reverse the numbering and stay.
                            24 ticks: Detect.Quiet.
7    Config.Complete        Send TS2 (link k, lane number). When 16 are sent and every
                            lane holds a TS2 with the same numbers: Config.Idle.
                            24 ticks: Detect.Quiet.
8    Config.Idle            At Gen3+ send one SDS, then idle data. When 16 idle words are
                            sent and every lane receives idle: L0. 2 ticks: Detect.Quiet.
9    L0                     Data. A directed retrain, Hot Reset or disable, a pending
                            speed change, or a TS1 held on any lane: Recovery.RcvrLock.
10   Recovery.RcvrLock      At Gen3+ send one EIEOS first and after every 32 TS. Send TS1
                            (with the speed-change bit while a change is wanted). When
                            every lane holds a TS1 or TS2 with link k and its lane
                            number: Recovery.RcvrCfg. 24 ticks: Detect.Quiet.
11   Recovery.RcvrCfg       Send TS2. When 16 are sent and every lane holds a TS2: to
                            Recovery.Speed if both sides set the speed-change bit, to
                            Config.Linkwidth.Start if the target width differs from the
                            width in use, else Recovery.Idle. 48 ticks: Detect.Quiet.
12   Recovery.Speed         Send one EIOS, then electrical idle for 1024 cycles. Change
                            the rate to the highest that both sides advertised. Then
                            Recovery.Equalization at Gen3+ if this rate has not been
                            equalized since Detect, else Recovery.RcvrLock.
13   Recovery.Equalization  Raise ``pipe_eq_req`` on the link's lanes until every one
                            has ``pipe_eq_ack``, then lower it: Recovery.RcvrLock.
                            24 ticks: Detect.Quiet.
14   Recovery.Idle          Directed Hot Reset: Hot Reset. Directed disable: Disabled.
                            Else as Config.Idle, to L0.
15   Hot Reset              Send TS1 with the Hot Reset bit for 2 ticks, then
                            Detect.Quiet. Also entered from Recovery when every lane
                            holds a TS1 with the Hot Reset bit.
16   Disabled               Send 16 TS1 with the Disable Link bit, one EIOS, then
                            electrical idle. Leave for Detect.Quiet when ``cfg_disable``
                            is low. Also entered from Configuration and Recovery when
                            every lane holds a TS1 with the Disable Link bit.
==== ====================== ============================================================

A speed change is wanted in L0 when the target rate is above the rate in use
and the partner advertised a higher rate in its last TS. The tile starts every
link at Gen1 and changes to the highest common rate in one step. A retrain
with a new target width runs Recovery and then Configuration, which
up-configures or downgrades the link. ``cfg_retrain`` outside L0 is ignored.

In L0 a link's lanes carry data, idle words and SKP ordered sets. Lanes
outside the link's width are in electrical idle.
