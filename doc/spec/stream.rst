.. ============================================================================
.. stream.rst  Main stream assembly from the tables
.. ============================================================================

Stream Assembly
===============

Every lane carries the same sequence of control symbols in the same symbol
slots, and only the pixel and packet bytes differ between lanes. The
assembly is therefore driven by one shared sequencer that produces four
stream symbols per core cycle, and each lane fills in its own bytes. A
stream symbol is a pair (K, D[7:0]), where K is set for a control symbol.
The sequencer counts stream symbols only. In FEC cycles that hold parity
(section *8b/10b FEC*) it does not advance and presents empty slots.

Control symbols
---------------

The control symbols of the 8b/10b main link are listed in the following
table.

====== ========= ==========================================================
Name   Code      Use
====== ========= ==========================================================
BS     K28.5     Blanking start
SR     K28.0     Scrambler reset, sent in place of every 512th BS
BE     K27.7     Blanking end, first symbol of an active line
FS     K30.7     Fill start in a transfer unit
FE     K23.7     Fill end in a transfer unit
SS     K28.2     Secondary data start
SE     K29.7     Secondary data end
====== ========= ==========================================================

The BS, BE, FS, FE, SS, SE and SR assignments follow public descriptions of
the standard. FS and FE are *(assumed)*.

Stream tables
-------------

One table set describes a complete stream. Its fields are listed in the
following table. Section *Table Banks* describes the two banks that hold
table sets and how the active one is chosen.

============ ======= ===============================================================
Field        Bits    Meaning
============ ======= ===============================================================
H_ACTIVE     13      Active pixels per line, a multiple of 4, 4 to 4096
V_ACTIVE     12      Active lines per frame, 1 to 4095
V_TOTAL      12      Lines per frame, at least V_ACTIVE + 6
LINE_SYMS    16      Stream symbols per lane per line, a multiple of 4
TU_SIZE      7       Transfer unit length in symbols, 32 to 64
TU_COUNT     12      Entries of TU_TABLE in use, 1 to 2048
TU_TABLE     2048x7  Pixel bytes of successive transfer units, 1 to TU_SIZE
                     each
MVID         8       Mvid[7:0] sent after each BS
MAUD         8       Maud[7:0] sent after each BS
VBID_FLAGS   7       VB-ID bits 7 to 1
MSA          36x8    MSA bytes, lane L sends bytes 9L to 9L+8
SDP_LEN      4x7     Payload length of secondary packets 0 to 3 in bytes, a
                     multiple of 4 up to 64, 0 disables the packet
SDP          4x64x8  Secondary packet bytes, byte 4j+L is sent on lane L
PAT          256x24  Pattern colours, {R[23:16], G[15:8], B[7:0]}
XSTEP        16      Pattern index step per pixel, 8.8 fixed point
YSTEP        16      Pattern index step per line, 8.8 fixed point
============ ======= ===============================================================

The ECC bytes of MSA and secondary packets are not computed by the image.
The tables hold the bytes exactly as they are sent.

A table set is kept as a text file with one field per line, written as the
field name and its values separated by blanks. Numbers are decimal or
``0x`` hexadecimal, and ``#`` starts a comment. MSA is followed by exactly 36
bytes. The transfer-unit table is written ``TU_TABLE <n> <entries>`` with
exactly *n* entries, and ``TU_VALID <v>`` stands for ``TU_TABLE 1 <v>``.
Exactly one of the two must be given. Secondary packet *k* is written ``SDP<k> <length> <bytes>`` with
exactly *length* bytes. Each pattern entry is a line ``PAT <index> <rrggbb>``
whose colour is always hexadecimal. A field that is missing is zero, and a
field given twice or an unknown name is an error. The default table set that
is loaded at configuration is kept in this format in the repository
(``rtl/tables/default.tbl``).

Pixel packing
-------------

Pixels are RGB with 8 bits a colour. Lane *L* carries pixels *x* with
x mod 4 = L, in increasing *x*, each as the bytes R, G, B in that order, so
a lane carries ``P = 3 * H_ACTIVE / 4`` pixel bytes per line. The colour of
pixel *x* on line *y* is ``PAT[((x * XSTEP + y * YSTEP) >> 8) mod 256]``,
computed without truncation of the products.

Transfer units
--------------

The pixel bytes of an active line are cut into transfer units of TU_SIZE
slots each. The number of pixel bytes in each unit comes from TU_TABLE,
whose first N = TU_COUNT entries ``e[0]`` to ``e[N - 1]`` are used in turn.
Transfer unit *t* of a line (t = 0 directly after BE) takes entry
``e[t mod N]``, and *t* restarts at 0 on every line, so all active lines of
a frame are cut alike. The average of the N entries is the average valid
count of a unit and can be a fraction. For example, TU_TABLE 3 20 20 21
gives 20.33 pixel bytes a unit.

With ``C(t) = e[0 mod N] + ... + e[(t - 1) mod N]``, the bytes of unit *t*
start at byte ``C(t)`` of the lane's line. The line has ``NTU`` units, the
smallest *t* with ``C(t) >= P``. Every unit but the last carries its full
entry, and the last unit (t = NTU - 1) carries the ``P - C(NTU - 1)``
bytes that are left, which is 1 to its entry. With TU_TABLE 3 20 20 21 and
P = 48, the units carry 20, 20 and 8 bytes.

Unit *t* carries its *v* pixel bytes followed by ``s = TU_SIZE - v``
stuffing slots. For s = 0 there is no stuffing, for s = 1 the single slot
holds FE, and for s of 2 or more the slots hold FS, s - 2 dummy symbols and
FE *(assumed)*. A dummy symbol is the data byte ``8'h00``. The active
region of a line is ``A = NTU * TU_SIZE`` slots long.

The largest line that the tables allow bounds NTU. LINE_SYMS is below
65,536 and a multiple of 4, and it must be at least A + 17, so with TU_SIZE
at least 32 a line holds at most 2,047 units. TU_TABLE has 2,048 entries,
so every unit of the longest line can be given its own count, and a
pattern whose period is longer than a line never has to repeat.

Line layout
-----------

Slot *n* of a line (0 to LINE_SYMS - 1) holds the symbol given in the
following table for lines *y* below V_ACTIVE (active lines) and for the
other lines (blanking lines). LINE_SYMS must be at least A + 17 and at least
A + 7 + the longest packet length divided by 4.

=============== ========================== ==========================
Slot n          Active line                Blanking line
=============== ========================== ==========================
0               BE                         fill
1 to A          transfer units             fill
A + 1           BS or SR                   BS or SR
A + 2           VB-ID                      VB-ID
A + 3           MVID                       MVID
A + 4           MAUD                       MAUD
A + 5 onwards   fill                       packet, then fill
=============== ========================== ==========================

A fill symbol is the data byte ``8'h00``. On line ``y = V_ACTIVE`` the
packet is the MSA: SS, SS, the lane's nine MSA bytes and SE, in slots A + 5
to A + 16 *(assumed layout)*. On line ``y = V_ACTIVE + 1 + k`` (k = 0 to 3)
with ``SDP_LEN[k]`` not zero, the packet is secondary packet *k*: SS, the
lane's ``SDP_LEN[k] / 4`` bytes and SE.

VB-ID bit 0 (vertical blanking) is set when the blanking that the BS starts
belongs to vertical blanking, which is for lines ``V_ACTIVE - 1`` to
``V_TOTAL - 2``. Bits 7 to 1 are VBID_FLAGS.

Every BS position of the stream is counted from the stream start, and a BS
whose count is a multiple of 512 is sent as SR, so the first BS of a stream
is an SR.

Stream start and frame count
----------------------------

A stream starts at line 0, slot 0, with the frame count, the BS count, the
FEC block counter and every lane position at zero, and with every scrambler
loaded with its seed. The running disparity is not reset there, because it
runs on from the training patterns. The frame count advances at each slot 0
of line 0 after the first.

A stream starts only when rst_core_n is released, afresh or from a
checkpoint (section *Card Clock Loss*). A LINK_CMD or AUTO change that takes
a running stream out of STREAM is a pause. The link sequencer then holds
IDLE until the core is reset, and link control stops the link as for
LINK_CMD HOLD, whichever master wrote the register. The stop is logged with
a GAP record and the next stream resumes as after a loss, so the stream and
the lane positions always start together.
