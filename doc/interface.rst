==========================================
Template Compare Engine: Interface
==========================================

1 Ports
=======

The block has one pixel input stream on ``clk_pix``, one result output
stream on ``clk_core``, two clocks, two asynchronous resets and the scan
ports. The ports are listed in the table below.

=====================  ===  =====  ==========  ==========================================
Port                   Dir  Width  Clock       Function
=====================  ===  =====  ==========  ==========================================
clk_core               in   1      clock       core clock, 75 MHz, shift clock in test
clk_pix                in   1      clock       pixel stream clock, 62.5 MHz
rst_core_n             in   1      async       core domain reset, active low
rst_pix_n              in   1      async       pixel domain reset, active low
test_mode              in   1      static      scan clock mux select, reset bypass
scan_en                in   1      clk_core    shift enable, clock gate test enable
scan_in[7:0]           in   8      clk_core    scan chain inputs
scan_out[7:0]          out  8      clk_core    scan chain outputs
s_axis_tdata[63:0]     in   64     clk_pix     eight observed pixels, pixel 0 in bits 7:0
s_axis_tuser[7:0]      in   8      clk_pix     packet markers, see section 2.1
s_axis_tlast           in   1      clk_pix     last beat of a packet
s_axis_tvalid          in   1      clk_pix     beat offered
s_axis_tready          out  1      clk_pix     beat accepted when high with TVALID
m_axis_tdata[127:0]    out  128    clk_core    residual, score or response beat
m_axis_tuser[7:0]      out  8      clk_core    beat kind and markers, see section 3.2
m_axis_tlast           out  1      clk_core    last beat of an output packet
m_axis_tvalid          out  1      clk_core    beat offered
m_axis_tready          in   1      clk_core    beat taken when high with TVALID
=====================  ===  =====  ==========  ==========================================

Both streams follow AXI4-Stream. A beat transfers on a rising clock edge
at which TVALID and TREADY are both high. TDATA, TUSER and TLAST of an
offered beat must stay stable until it transfers. The block never lowers
``m_axis_tvalid`` before the beat transfers, and never changes the
offered beat. ``scan_out`` is tied low in the RTL and is driven by the
scan chains inserted after synthesis.

2 Input Stream
==============

2.1 Markers
-----------

Every input beat carries the markers below in TUSER.

====  ======  ===========================================================
Bits  Name    Meaning
====  ======  ===========================================================
0     SOP     first beat of a packet
1     SOR     first beat of a pixel row (cell and template packets)
3:2   KIND    packet kind, read on the first beat only
7:4   TAG     packet tag, read on the first beat only
====  ======  ===========================================================

The packet kinds are given below.

====  =============  ============================================
KIND  Packet         Length
====  =============  ============================================
0     cell           2,048 beats, 128 rows of 16 beats
1     configuration  one or more beats, one command each
2     template       2,048 beats, 128 rows of 16 beats
3     reserved       discarded
====  =============  ============================================

A packet starts with the first beat after a reset and with every beat
that follows a beat with TLAST high. The TAG of the first beat is copied
into TUSER of every output beat that the packet produces.

2.2 Cell and Template Packets
-----------------------------

Beat ``i`` of a cell or template packet (``i`` from 0) holds pixels
``8*(i mod 16)`` to ``8*(i mod 16) + 7`` of row ``i / 16``. Pixel
``8*(i mod 16) + k`` is in TDATA bits ``8k+7`` to ``8k``. SOR must be
high exactly on the beats with ``i mod 16 = 0``. SOR is ignored in
configuration packets.

A cell packet is compared against the stored template. Each of its
beats produces one residual beat and the packet produces one score beat
after its last residual beat.

A template packet overwrites the stored reference cell. The
template-valid flag falls when the first beat of a template packet is
admitted. It rises when beat 2,047 arrives with TLAST high, provided the
packet had no marker error. It stays low otherwise, so a template packet
that is cut, short, long or malformed leaves no valid template.

2.3 Configuration Packets
-------------------------

Each beat of a configuration packet is one command in the format below.

======  ========  ===================================================
Bits    Field     Meaning
======  ========  ===================================================
7:0     ADDR      register address (section 4)
9:8     OP        0 no operation, 1 write, 2 read, 3 invalid
31:10   --        ignored
63:32   DATA      write data
======  ========  ===================================================

Writes go to shadow registers. When the packet ends with TLAST and has
no error, every write of the packet is committed at once, and the
committed values take effect at the start of the next cell packet. A
packet with an error commits nothing. Two writes to one address in one
packet leave the later value. A read returns the register's value after
the packet's own writes are committed, so a read that precedes a write
to the same address in the same packet still returns the written value.
When a packet holds several reads, the response carries the last one.
A packet with an error commits nothing, so its reads return the values
from before the packet.
Each configuration packet gives exactly one response beat, after the
output beats of every earlier packet.

The errors of a configuration packet are OP equal to 3, a write or read
of an address that section 4 does not list, a write to a read-only
register, and a marker error. The address of a beat with OP 0 or 3 is
not checked. A read of an unlisted address reports READ and READ_ADDR
with READ_DATA 0.

2.4 Malformed Packets
---------------------

The outcome of every malformed packet is fixed in the table below. A
marker error is an SOR that does not match the rule of section 2.2, or
an SOP on a beat other than the first of a packet. A beat with a marker
error is otherwise processed as usual.

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
first beat of a packet with SOP low            packet discarded up to its TLAST, DROPPED + 1
KIND 3                                         packet discarded up to its TLAST, DROPPED + 1
cell packet with TLAST before beat 2,047       cell ends early, score flag SHORT
cell packet without TLAST on beat 2,047        cell ends, score flag UNTERMINATED, rest is a new packet
template packet with TLAST before beat 2,047   template stays invalid
template packet without TLAST on beat 2,047    template stays invalid, rest is a new packet
marker error in a cell packet                  score flag MARKER, beats processed as usual
marker error in a template packet              template stays invalid
marker error in a configuration packet         error, nothing committed
=============================================  =================================================

The remainder of a packet whose beat 2,047 had no TLAST starts with a
beat that normally has SOP low, and is then discarded by the first rule.
DROPPED counts at the first beat of a discarded packet and saturates at
65,535.

3 Output Stream
===============

3.1 Handshake
-------------

Output beats leave through the port register, which drives
``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast`` and
``m_axis_tvalid`` directly. Behind it are one skid entry and an array of
14 entries, so the output buffer holds 16 beats. The stages are listed
below.

=============  =======  ===============  =========================================
Stage          Entries  Clock            Loads on
=============  =======  ===============  =========================================
port register  1        clk_core         ``m_axis_tready`` at the edge
skid entry     1        clk_core         ``m_axis_tready`` at the edge
array          14       gated per entry  registered state of the skid entry
=============  =======  ===============  =========================================

While the port register holds a beat and ``m_axis_tready`` is low, the
beat stays and the next beat goes into the skid entry. At the next edge
with ``m_axis_tready`` high the skid entry moves into the port register,
and the array moves again one cycle later. With ``m_axis_tready`` held
high, one beat leaves at every ``clk_core`` edge. ``m_axis_tready``
reaches only the load selects of the port register and the skid entry,
never a clock gate, and has 7.6 ns to reach them after its 5.3 ns input
budget and the clock uncertainty.

``m_axis_tvalid`` is 0 while the core domain is in reset. The packet
parser admits a beat only when the output buffer has room for every
output beat that it and the beats in flight will produce. It holds 16
credits, takes them at admission and gets one back for each transfer on
the port, so back-pressure stops admission and no beat is lost.

3.2 Markers
-----------

Every output beat carries the markers below in TUSER.

====  ======  ===========================================================
Bits  Name    Meaning
====  ======  ===========================================================
1:0   BEAT    0 residual, 1 score, 2 response
2     SOC     first residual beat of a cell (input beat 0)
3     SOR     first residual beat of a row
7:4   TAG     TAG of the packet that produced the beat
====  ======  ===========================================================

TLAST is high on every score beat and every response beat, and low on
residual beats. A cell therefore appears on the output as one packet of
its residual beats followed by its score beat, and a configuration
packet as a one-beat packet.

3.3 Residual Beat
-----------------

Input beat ``i`` of a cell produces the residual beat below. Lane ``k``
is pixel ``8*(i mod 16) + k``.

========  =============  ===================================================
Bits      Field          Meaning
========  =============  ===================================================
95:0      RESIDUAL       lane ``k`` at bits ``12k+11`` to ``12k``, signed
103:96    DEFECT         bit ``96+k`` is the defect flag of lane ``k``
111:104   --             0
118:112   ROW            ``i / 16``
119       --             0
123:120   GROUP          ``i mod 16``
127:124   --             0
========  =============  ===================================================

When the cell started with no valid template, every RESIDUAL and DEFECT
field is 0.

3.4 Score Beat
--------------

Each cell ends with one score beat in the format below.

========  =============  ===================================================
Bits      Field          Meaning
========  =============  ===================================================
31:0      ABS_SUM        sum of the absolute residuals of the cell
47:32     DEFECTS        number of defect flags set in the cell
59:48     BEATS          number of residual beats of the cell
63:60     --             0
71:64     FLAGS          see the table below
87:72     GAIN           fitted gain after this cell, unsigned Q4.12
103:88    OFFSET         fitted offset after this cell, signed Q9.4, sign-extended
115:104   PHASE_X        x phase after this cell, signed, 1/64 pixel, sign-extended
127:116   PHASE_Y        y phase after this cell, signed, 1/64 pixel, sign-extended
========  =============  ===================================================

GAIN and OFFSET are the fit registers after the rules of the
specification's fit section were applied to this cell. PHASE_X and
PHASE_Y are the phase after this cell's errors were applied, or after
they were discarded.

The score flags are listed below.

===  ============  ==========================================================
Bit  Flag          Set when
===  ============  ==========================================================
64   ABORTED       the cell was cut by a reset of the pixel domain
65   SHORT         TLAST came before beat 2,047
66   UNTERMINATED  beat 2,047 had no TLAST
67   MARKER        the cell packet had a marker error
68   NO_TEMPLATE   no valid template at the first beat of the cell
69   FIT_KEPT      the fit of this cell was not applied
70   FIT_RANGE     the fit was solved but its result was out of range
71   --            0
===  ============  ==========================================================

3.5 Response Beat
-----------------

Each configuration packet gives one response beat in the format below.

========  =============  ===============================================================
Bits      Field          Meaning
========  =============  ===============================================================
31:0      READ_DATA      value of the last read, 0 without a read
39:32     READ_ADDR      address of the last read, 0 without a read
40        READ           the packet held a read
41        COMMITTED      the packet had no error, so its writes, if any, were committed
42        BAD_OP         a beat had OP equal to 3
43        BAD_ADDR       unknown address, or a write to a read-only register
44        MARKER         the packet had a marker error
47:45     --             0
63:48     BEATS          number of beats of the packet, saturating at 65,535
127:64    --             0
========  =============  ===============================================================

A packet with no write and no error reports COMMITTED high.

4 Registers
===========

Registers are 32 bits wide and addressed by word. Bits that a register
does not define read as 0 and are ignored on writes. The register map is
given below.

====  ==========  ====  ============  =============================================================
Addr  Name        Acc   Reset         Fields
====  ==========  ====  ============  =============================================================
0x00  ID          RO    0x54434501    block identifier and version
0x01  CONTROL     RW    0x00000005    0 LOOP_EN, 1 PHASE_RESET, 2 FIT_EN
0x02  LOOP_GAIN   RW    0x00000804    3:0 KP_SHIFT, 11:8 KI_SHIFT
0x03  PHASE_INIT  RW    0x00000000    9:0 X, 25:16 Y, signed, 1/64 pixel
0x04  THRESHOLD   RW    0x00000018    10:0 defect threshold
0x05  GAIN_SET    RW    0x00001000    15:0 gain used when FIT_EN is 0, Q4.12
0x06  OFFSET_SET  RW    0x00000000    12:0 offset used when FIT_EN is 0, Q9.4
0x10  STATUS      RO    0x00000000    0 TEMPLATE_VALID
0x11  GAIN        RO    0x00001000    15:0 fitted gain, Q4.12
0x12  OFFSET      RO    0x00000000    12:0 fitted offset, Q9.4
0x13  PHASE       RO    0x00000000    9:0 X, 25:16 Y, signed, 1/64 pixel
0x14  DROPPED     RO    0x00000000    15:0 discarded packets
0x15  CELLS       RO    0x00000000    15:0 cell packets started, wrapping
====  ==========  ====  ============  =============================================================

The fields of CONTROL and LOOP_GAIN are described below.

===========  =================================================================
Field        Function
===========  =================================================================
LOOP_EN      loop errors update the phase and integrator
PHASE_RESET  at the start of each cell, load the phase from PHASE_INIT and clear the integrator
FIT_EN       each cell uses the fitted gain and offset, else GAIN_SET and OFFSET_SET
KP_SHIFT     proportional gain is 2 to the power of minus KP_SHIFT
KI_SHIFT     integral gain is 2 to the power of minus KI_SHIFT
===========  =================================================================

The reset gains of LOOP_GAIN are a starting point, not tuned for any
image. No tracking rate, capture range or accuracy is specified.

PHASE_INIT reads back as written. A field of -512 is loaded into the
phase as -511. STATUS, GAIN, OFFSET,
PHASE, DROPPED and CELLS read the state after every earlier packet has
been fully processed.

5 Resets and Ordering
=====================

5.1 Reset of One Domain
-----------------------

Both clocks must run while either reset is asserted. Each reset may be
asserted at any time and for any length. The outcome of each reset
alone is given below.

================================  ========================================  =======================================
Item                              ``rst_pix_n`` alone                       ``rst_core_n`` alone
================================  ========================================  =======================================
``s_axis_tready``                 low at once, until the link is up again   low at once, until the link is up again
FIFO contents                     discarded                                 discarded
packet in progress                cut                                       cut
cell in progress                  score beat with ABORTED                   no further output
configuration packet in progress  discarded, no response                    discarded, no response
template packet in progress       template stays invalid                    template stays invalid
registers                         kept                                      reset values
fit (GAIN, OFFSET)                kept                                      1.0 and 0
phase and integrator              restored to the start of the cut cell     0
template-valid flag               kept                                      cleared
template store contents           kept                                      kept
DROPPED, CELLS                    kept                                      0
``m_axis_tvalid``                 beats in the output buffer are delivered  0 while in reset, output buffer cleared
================================  ========================================  =======================================

Both resets asserted together act as a core reset. A cell is cut by a
reset only when the reset arrives before its last beat is admitted.
After either reset, ``s_axis_tready`` rises only when both domains are
out of reset and the FIFO is empty. The first beat accepted after that
starts a packet.

5.2 Reset Notice
----------------

A reset of one domain changes no flop of the other domain at once. The
other domain catches it in a pulse catcher, a flop set by that reset
which feeds two-flop synchronizers (the pixel side's catcher also stops
the input slice at once, see below), and acts on it at its own clock
edge, two to three of its cycles after the reset is asserted. A pulse of
any width is caught. The pixel side then lowers ``pix_up`` and stops
writing the FIFO, and the core side lowers ``core_up`` and cuts the
packet in progress. The catcher clears at that edge and is read back in
the domain of the reset, and the side that was reset raises its flag
again only after it has read the catcher clear. After the last of
several resets, however close together and of either domain, the link
therefore comes up once and stays up. The parser admits beats, and
``s_axis_tready`` rises, only while both flags are high.

``s_axis_tready`` is the ready of the input register slice, gated by
the pixel side's catcher. A core reset sets that catcher at once, so
``s_axis_tready`` falls as soon as either reset is asserted, and no beat
is accepted at a ``clk_pix`` edge while either reset is low. A beat that
a reset cuts at an edge is discarded with the FIFO contents.

The paths by which a reset reaches the other domain are listed below.
In test mode the reset synchronizers are bypassed, and each reset port
reaches its own flops directly.

==============  =================  ============================================================================
Reset           Reaches            Path
==============  =================  ============================================================================
``rst_core_n``  pixel domain       ``pix_catch``, which stops the input slice at once, and its synchronizer,
                                   at ``clk_pix`` edges
``rst_pix_n``   core domain        ``core_catch`` and its synchronizer, at ``clk_core`` edges
both together   both domains       FIFO pointers and all synchronizers of the FIFO
==============  =================  ============================================================================

5.3 Requests That Meet
----------------------

Packets are processed strictly in arrival order, so no two packets meet
in the datapath. The cases in which two requests could meet on one
resource are fixed below.

===================================================  ===============================================================
Case                                                 Outcome
===================================================  ===============================================================
template packet followed at once by a cell packet    the cell reads the new template, its first beat waits for the last write
cell packet followed at once by a template packet    the template's first write waits until the cell's last read is done
configuration packet between two cells               takes effect at the second cell, the first is unaffected
configuration write and read of one address          the read returns the committed value
status read after a cell                             returns the state after that cell's fit and phase update
output back-pressure                                 admission stops, nothing is lost or reordered
===================================================  ===============================================================
