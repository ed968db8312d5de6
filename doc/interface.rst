Saury-MW interface
==================

Saury-MW takes tile requests for compressed surfaces, finds each tile's
128-bit header and issues one AXI4 INCR read burst for the compressed bytes
that the request asks for. Headers are cached in eight slices, and each
slice prefetches the headers of its own next tiles. This page gives what is
seen at the ports and registers of ``saury_top`` and ``saury_slice``. It is
written so that the testbench can be built from it without the RTL. The
pipeline, memories, floorplan and budgets are in the Saury-MW plan.

Every port of the core domain is sampled and driven on the rising edge of
``clk`` (850 MHz). The AHB-Lite port is on ``hclk`` (400 MHz, asynchronous
to ``clk``). In functional mode ``scan_en`` and ``test_mode`` are 0. The
figures and rules of this page hold at the nominal clocks (``clk`` 850 MHz,
``hclk`` 400 MHz). Other functional frequencies are outside this
specification.

Ports of saury_top
------------------

Every input and output of the top is registered next to its pin, with two
exceptions. ``m*_arready`` drives the load enables of the AR output
registers directly, because a master must see at the same edge whether its
AR was taken. ``cfg_hsel & cfg_htrans[1] & cfg_hready`` goes straight into
the flops of ``cfg_hreadyout`` and the AHB-Lite state, because the wait
state must be driven in the first data-phase cycle. Ready outputs come from
flops, so they never depend on a valid input in the same cycle.

=================  =====  ===  =====  =====  =============================================
port               width  dir  clock  side   meaning
=================  =====  ===  =====  =====  =============================================
clk                1      in   own    north  core clock
rst_n              1      in   async  north  core domain reset, active low
hclk               1      in   own    north  fabric clock
hresetn            1      in   async  north  fabric domain reset, active low
req0_valid         1      in   clk    north  request 0 valid
req0_ready         1      out  clk    north  request 0 ready
req0_data          80     in   clk    north  request 0 word (see Request format)
req1_valid         1      in   clk    north  request 1 valid
req1_ready         1      out  clk    north  request 1 ready
req1_data          80     in   clk    north  request 1 word
cfg_hsel           1      in   hclk   north  AHB-Lite slave select
cfg_haddr          12     in   hclk   north  AHB-Lite byte address
cfg_htrans         2      in   hclk   north  AHB-Lite transfer type
cfg_hwrite         1      in   hclk   north  AHB-Lite write
cfg_hsize          3      in   hclk   north  AHB-Lite size (only 3'd2 is supported)
cfg_hwdata         32     in   hclk   north  AHB-Lite write data
cfg_hready         1      in   hclk   north  AHB-Lite bus ready (HREADY)
cfg_hreadyout      1      out  hclk   north  AHB-Lite slave ready (HREADYOUT)
cfg_hrdata         32     out  hclk   north  AHB-Lite read data
cfg_hresp          1      out  hclk   north  AHB-Lite response, 1 is ERROR
m0_arvalid         1      out  clk    south  master 0 AR valid
m0_arready         1      in   clk    south  master 0 AR ready
m0_araddr          40     out  clk    south  master 0 byte address
m0_arlen           8      out  clk    south  master 0 beats minus one
m0_arsize          3      out  clk    south  always 3'd4 (16 bytes)
m0_arburst         2      out  clk    south  always 2'b01 (INCR)
m0_arid            8      out  clk    south  master 0 ID (see ARID and ARUSER)
m0_aruser          28     out  clk    south  request tag of a burst, 0 for a fetch
m1_arvalid         1      out  clk    south  master 1 AR valid
m1_arready         1      in   clk    south  master 1 AR ready
m1_araddr          40     out  clk    south  master 1 byte address
m1_arlen           8      out  clk    south  master 1 beats minus one
m1_arsize          3      out  clk    south  always 3'd4 (16 bytes)
m1_arburst         2      out  clk    south  always 2'b01 (INCR)
m1_arid            8      out  clk    south  master 1 ID (see ARID and ARUSER)
m1_aruser          28     out  clk    south  request tag of a burst, 0 for a fetch
fill0_valid        1      in   clk    south  header fill 0 valid
fill0_ready        1      out  clk    south  header fill 0 ready
fill0_data         128    in   clk    south  header (see Header format)
fill0_id           8      in   clk    south  ARID of the header fetch
fill0_resp         2      in   clk    south  AXI response, bit 1 set is an error
fill1_valid        1      in   clk    south  header fill 1 valid
fill1_ready        1      out  clk    south  header fill 1 ready
fill1_data         128    in   clk    south  header (see Header format)
fill1_id           8      in   clk    south  ARID of the header fetch
fill1_resp         2      in   clk    south  AXI response, bit 1 set is an error
scan_en            1      in   none   north  scan shift enable
test_mode          1      in   none   north  test mode (reset bypass)
scan_in            20     in   scan   north  scan chain inputs
scan_out           20     out  scan   south  scan chain outputs
=================  =====  ===  =====  =====  =============================================

Master 0 and fill return 0 serve slices 0, 1, 4 and 5. Master 1 and fill
return 1 serve slices 2, 3, 6 and 7. A header fetched on master *n* must be
returned on fill port *n*. The scan ports are described in the Saury-MW
integration notes, Scan. Chains 0 to 18 shift on ``clk`` and chain 19 on
``hclk``.

The request, fill and AR ports use the usual valid/ready rule: a transfer
happens at a rising ``clk`` edge at which valid and ready are both 1. A
source keeps valid and its payload unchanged until the transfer. The block
does this on ``m*_ar*`` and expects it on ``req*`` and ``fill*``. After
reset ``fill*_ready`` never waits on ``m*_arready`` or on requests, so a
memory network that holds ARREADY low until its read data is taken cannot
deadlock the block.

Request format
--------------

A request names a surface, a tile and a byte range in the tile's 256
uncompressed bytes. The tile is split into sixteen sub-blocks of 16 bytes,
and the range selects sub-blocks ``byte_first[7:4]`` to ``byte_last[7:4]``.

==========  ======  ===================================================
field       bits    meaning
==========  ======  ===================================================
surface     79:76   surface descriptor number, 0 to 15
tile_x      75:60   tile column
tile_y      59:44   tile row
byte_first  43:36   first byte of the range
byte_last   35:28   last byte of the range
tag         27:0    request tag, returned on ARUSER of the burst
==========  ======  ===================================================

The slice of a tile is ``tile_x[2:0] ^ tile_y[2:0]``.

Header format
-------------

A header describes one tile's compressed body, which lies in a 256-byte
body slot.

==========  ==========================  ==========================================
field       bits                        meaning
==========  ==========================  ==========================================
body_slot   31:0                        address bits 39:8 of the body slot
length[i]   36+5i : 32+5i, i = 0 .. 15  compressed bytes of sub-block i, 0 to 16
reserved    127:112                     ignored
==========  ==========================  ==========================================

Any length field above 16 makes the header illegal. It is then handled as a
fill error (see Fill errors), whatever byte range the waiting requests ask
for.

Descriptors and header addresses
--------------------------------

A surface descriptor holds the header base (address bits 39:4), the width and
height in tiles, and an enable bit. The slices receive it on ``cfg_data`` in
this layout:

============  ======  =========================================
field         bits    meaning
============  ======  =========================================
header_base   35:0    header address bits 39:4 of tile (0, 0)
width_tiles   51:36   surface width in tiles
height_tiles  67:52   surface height in tiles
enable        68      surface enabled
============  ======  =========================================

The header of tile (x, y) has the 36-bit header index::

    index = header_base + y * width_tiles + x      (modulo 2**36)

and lies at byte address ``{index, 4'b0}``. Each slice caches headers in
128 sets of four ways. The set and tag of a header are::

    set = index[9:3] ^ reverse(index[16:10]) ^ index[23:17] ^ reverse(index[30:24]) ^ {2'b00, index[35:31]}
    tag = {index[35:10], index[2:0]}

where ``reverse`` turns a 7-bit field end for end (bit 0 becomes bit 6).
Bits 2:0 stay out of the set index because the slice hash already fixes them
on surfaces whose width is a multiple of 8 tiles. Two of the folded fields
are reversed because a straight fold cancels bits 9:3 on some widths: at
1032 tiles, bits 9:3 and 16:10 of a slice's headers in an 8x8 block both
follow the row, and all eight would share one set.

Replacement within a set uses three pseudo-LRU bits (``lru[0]`` picks the
pair, ``lru[1]`` a way in ways 0 and 1, ``lru[2]`` a way in ways 2 and 3).
The victim is the lowest-numbered invalid way if there is one. Otherwise it
is way ``lru[1]`` when ``lru[0]`` is 0 and way ``2 + lru[2]`` when ``lru[0]``
is 1. A demand hit or an install in way *w* sets ``lru[0]`` to ``~w[1]`` and
then ``lru[1]`` (for *w* below 2) or ``lru[2]`` (for *w* of 2 or more) to
``~w[0]``. Walker hits leave the bits alone. No update is ever lost: an
install writes the bits in a cycle in which no demand hit can, and each
write is seen by the next lookup of the same set. Reset and invalidate
clear every valid and LRU bit.

Burst rules
-----------

For a request with ``first = byte_first[7:4]`` and ``last = byte_last[7:4]``
the burst is worked out from the header as::

    offset = length[0] + ... + length[first - 1]
    bytes  = length[first] + ... + length[last]
    start  = body_slot * 256 + offset
    end    = start + bytes - 1
    beats  = end[39:4] - start[39:4] + 1

The burst has ARADDR = ``{body_slot, offset[7:0]}`` (that is, ``start``, not
aligned to 16 bytes), ARLEN = ``beats - 1``, ARSIZE = 3'd4 and ARBURST =
INCR. With every length at most 16 the burst stays inside its 256-byte slot,
so it never crosses a 4 KiB boundary and ARLEN is at most 15. A request whose
range holds zero compressed bytes issues no burst and is counted as empty.

A request issues nothing and is counted as dropped when:

* its surface is disabled,
* ``tile_x >= width_tiles`` or ``tile_y >= height_tiles``,
* ``byte_first > byte_last`` (compared as 8-bit numbers, so 0x35 to 0x32 is
  dropped even though both lie in sub-block 3),
* it waits on a header fetch that failed (see Fill errors).

Every request taken at a request port ends in exactly one of: one burst, one
empty count or one drop count.

ARID and ARUSER
---------------

Header fetches and payload bursts share the masters. The slice's position in
its half is ``{slice[2], slice[0]}``, so slices 0, 1, 4 and 5 of master 0 (and
2, 3, 6 and 7 of master 1) are 0, 1, 2 and 3.

=============  ============================  =======  ====  ===================
kind           ARID                          ARLEN    USER  ARADDR
=============  ============================  =======  ====  ===================
header fetch   {1, slice in half, entry}     0        0     {index, 4'b0}
payload burst  {0, slice in half, 5'b00000}  0 to 15  tag   {body_slot, offset}
=============  ============================  =======  ====  ===================

The entry is the miss-tracker entry, 0 to MISS_ENTRIES - 1 (8 entries).
The fill that answers a fetch carries the fetch's ARID on
``fill*_id``. ARSIZE is 3'd4 and ARBURST is INCR for both kinds.

Worked example
--------------

Surface 2 has its headers from byte address 0x00_1234_5600, is 100 tiles
wide and 50 high, and is enabled. Its descriptor is 0x10_0320_0640_0123_4560
(header_base 0x001234560). It is written over AHB-Lite as:

=======  ==========  ===============================
address  data        register
=======  ==========  ===============================
0x020    0x12345600  DESC_BASE_LO(2)
0x024    0x00640000  DESC_BASE_HI(2), width 100
0x028    0x80000032  DESC_CTRL(2), enable, height 50
=======  ==========  ===============================

Request 0x2_0015_0003_30_9F_ABCDEF1 asks for tile (21, 3), bytes 0x30 to
0x9F, tag 0xABCDEF1. It goes to slice ``5 ^ 3 = 6``, which is on master 1 at
position 2. The header index is 0x001234560 + 3 * 100 + 21 = 0x0012346A1, so
the header is at 0x00_1234_6A10, in set 0x54 ^ 0x45 ^ 0x11 ^ 0x40 ^ 0x00 =
0x40 with tag 0x00024689. On a miss the slice fetches it with ARADDR
0x0012346A10, ARLEN 0, ARID 0xC0 + entry and ARUSER 0.

The header returned is 0x0000_0894_4840_7049_C106_1510_00AB_CDE0: body_slot
0x00ABCDE0 and lengths 16, 8, 5, 12, 16, 0, 7, 9, 16, 3, 16, 16, 4, 10, 2, 1
for sub-blocks 0 to 15. The range covers sub-blocks 3 to 9, so:

=========  ==========================================  ================
quantity   working                                     value
=========  ==========================================  ================
offset     16 + 8 + 5                                  29 (0x1D)
bytes      12 + 16 + 0 + 7 + 9 + 16 + 3                63
start      0xABCDE000 + 0x1D                           0x00_ABCD_E01D
end        start + 62                                  0x00_ABCD_E05B
beats      0xABCDE05 - 0xABCDE01 + 1                   5
=========  ==========================================  ================

The burst leaves master 1 with ARADDR 0x00ABCDE01D, ARLEN 4, ARSIZE 4,
ARBURST 1, ARID 0x40 and ARUSER 0xABCDEF1.

Prefetch walker
---------------

With a prefetch distance D above 0, every demand request that a slice takes
and does not drop at decode restarts that slice's walker at the tile after
it. The walker looks up the next D tiles of its own slice in row-major order,
at most one every two cycles and only in cycles in which no demand request
waits to be decoded. The own tiles of row y are those with ``x[2:0] = slice
^ y[2:0]``. The next tile is x + 8 in the same row while that is below
``width_tiles``, else the first own tile of row y + 1, and the walk ends
after row ``height_tiles - 1``. On a surface narrower than 8 tiles a row can
hold no own tile, and the walk passes over it. A restart drops what is left
of the previous walk.

A walker lookup enters decode only while the walker's entries and lookups
in flight number fewer than MISS_ENTRIES - 4 (4) and the slice's free
entries exceed its lookups in flight (see Ports of saury_slice) by at least
two, so with ``req_ready`` at 1 three entries stay free for demand requests.
Otherwise it waits. A walker lookup that hits does nothing. One that misses
(and matches no fetch in flight) allocates an entry and issues a header
fetch, counted as a prefetch. A walker lookup is never dropped or counted as
a drop. A walker fetch carries no request, and
its fill only installs the header, unless a demand request has joined it
(see A hit on an in-flight miss).

For example, slice 6 with D = 3 on the surface above, after a request for
tile (21, 3), looks up tiles (29, 3), (37, 3) and (45, 3). After a request
for (93, 3) it looks up (2, 4), (10, 4) and (18, 4), because row 4's own
tiles start at x = 6 ^ 4 = 2.

Which tiles the walker reaches depends on idle cycles, so a testbench can
only check that every prefetch address is one of the D own tiles after some
earlier demand request of that slice.

A walk uses its surface's descriptor as it stands at each step, so after a
commit it may go on with the new one, or combine the old width's next tile
with the new address. Only prefetches are affected.

AHB-Lite registers
------------------

The registers are 32-bit words. Bits not listed read 0 and ignore writes.
``s`` is the surface, 0 to 15.

=====================  ==================  ======  =====  =====================================================
offset                 name                access  reset  contents
=====================  ==================  ======  =====  =====================================================
0x000 + 16 s           DESC_BASE_LO(s)     RW      0      [31:4] header_base address bits 31:4, staged
0x004 + 16 s           DESC_BASE_HI(s)     RW      0      [7:0] header_base address bits 39:32, [31:16] width_tiles, both staged
0x008 + 16 s           DESC_CTRL(s)        RW      0      [15:0] height_tiles, [31] enable, committed by a write
0x00C + 16 s           reserved            RO      0
0x100                  PREFETCH            RW      0      [3:0] prefetch distance in tiles
0x104                  CONTROL             RW      0      [0] INVALIDATE
0x110                  COUNT_HIT           RO      0      demand lookups that hit
0x114                  COUNT_MISS          RO      0      demand lookups that missed
0x118                  COUNT_PREFETCH      RO      0      walker header fetches
0x11C                  COUNT_REPLAY        RO      0      requests leaving a replay queue
0x120                  COUNT_DROP          RO      0      dropped requests
0x124                  COUNT_FILL_ERROR    RO      0      fill errors
0x128                  COUNT_EMPTY         RO      0      requests with zero compressed bytes
=====================  ==================  ======  =====  =====================================================

Writes to DESC_BASE_LO and DESC_BASE_HI are only staged, and reads return
the staged value. A write to DESC_CTRL commits the surface: the staged base
and width and the written height and enable become the descriptor together,
and it is broadcast to every slice in one cycle. A read of DESC_CTRL returns
the committed height and enable. A request uses either the old or the new
descriptor, never a mix (see When requests meet).

A write to PREFETCH is broadcast to every slice and applies from the next
walker restart.

Writing 1 to CONTROL.INVALIDATE clears every slice's header cache. Each
slice takes at least 128 cycles for it and takes no request meanwhile.
INVALIDATE reads 1 for 136 ``clk`` cycles after the write, by which time
every slice has finished. They are counted in the core domain, from the
``clk`` edge that performs the write, which lies in the write's data phase,
to the one that samples the read, in the read's data phase. A write of 1 while it reads 1 has no further
effect, and a write of 0 does nothing.

The counters count the events of all eight slices and the fill errors found
at the top. They are 32 bits wide, wrap, are cleared only by a core reset,
and ignore writes. A counter lags the slices' ``evt_*`` outputs by 3 ``clk``
cycles, so it is up to date well within 16 ``clk`` cycles of its last
event.

Access rules:

* A transfer is an address phase with ``cfg_hsel``, ``cfg_hready`` and
  ``cfg_htrans[1]`` all 1 (NONSEQ or SEQ). IDLE and BUSY get a zero-wait
  OKAY.
* Every transfer has ``cfg_hreadyout`` low from the first cycle of its data
  phase. ``cfg_hreadyout`` is never low outside the data phase of a
  transfer.
* Only word accesses (HSIZE = 3'd2) are supported. ``cfg_haddr[1:0]`` is
  ignored. Any other size gets one wait cycle with ``cfg_hresp`` 0, then
  the two-cycle ERROR response, and has no effect.
* Every supported access crosses to ``clk`` and back, with
  ``cfg_hreadyout`` low until it is done. With the core domain running and
  out of reset, an access completes within 16 ``hclk`` cycles. An access
  alone has at most 7 data-phase cycles, the completion cycle included, and
  one that directly follows another at most 8.
* Unmapped offsets read 0 and ignore writes, with an OKAY response.
* Accesses during a core reset end with ERROR (see Reset).
* ``cfg_hrdata`` is 0 in every cycle except the completion cycle of a read.

The ERROR response is the usual AHB-Lite one: a cycle with
``cfg_hreadyout`` 0 and ``cfg_hresp`` 1, then a cycle with both 1.

Events and counters
-------------------

Each slice reports its events as 2-bit counts of the events in each cycle.
The top adds them into the counters. Only drops can reach two in one cycle
(one at decode and one at the replay head), so bit 1 of every other count
is always 0 and the top does not read it.

================  ================  =============================================================
slice output      counter           one count for each
================  ================  =============================================================
evt_hit           COUNT_HIT         demand lookup that hits the cache
evt_miss          COUNT_MISS        demand lookup that misses (allocates an entry or appends)
evt_prefetch      COUNT_PREFETCH    walker lookup that allocates an entry (its fetch follows)
evt_replay        COUNT_REPLAY      request leaving the replay queue (burst, empty or drop)
evt_drop          COUNT_DROP        demand request dropped at decode or at the replay head
evt_fill_error    COUNT_FILL_ERROR  fill error found in the slice (the top adds its own)
evt_empty         COUNT_EMPTY       request with zero compressed bytes, from a hit or a replay
================  ================  =============================================================

Requests dropped at decode are neither hits nor misses. A drop at the
replay head shows on ``evt_replay`` and ``evt_drop`` in the same cycle. Once
the block is
idle, with A requests taken at the ports and B payload bursts issued, the
counters satisfy::

    COUNT_HIT + COUNT_MISS + (drops at decode) = A
    COUNT_REPLAY = COUNT_MISS
    B + COUNT_DROP + COUNT_EMPTY = A

and the header fetches number at most COUNT_MISS + COUNT_PREFETCH, with
equality when no demand lookup found its header's fetch already in flight.

Boundary handshake
------------------

The req, fill and ar channels between ``saury_top`` and ``saury_slice`` do
not use the valid/ready rule above. The sender drives valid and payload from
flops, and the receiver drives ready from a flop. Every cycle in which valid
is 1 on the wire is one transfer, and the receiver takes it whatever its
ready shows. The sender may set valid for cycle t + 1 only if it sees ready
at 1 in cycle t, and its valid flop may follow ready through a little logic
with no register between them.

Each cycle in which ready is 1 is therefore a grant of at most one transfer,
which shows on the wire in the next cycle. A receiver decides in cycle t
the ready it shows in cycle t + 1, and at that point it must have room for
every grant still on its way and for the one it may now give. A receiver
whose wire goes straight into its queue has at most two transfers in flight
after its ready decision (the grant of cycle t and the new one). A receiver
with its own input register has at most three (the grants of cycles t - 1
and t and the new one), because each transfer spends a cycle in that
register before the queue sees it.

==========  ==============  ==========================  =============================
channel     receiver        input register, in flight   queue behind it
==========  ==============  ==========================  =============================
req         slice           yes, 3                      three entries
ar          top, AR merge   no, 2                       two entries per slice
fill        slice           yes                         none, ``fill_ready`` stays 1
==========  ==============  ==========================  =============================

The slice sets ``req_ready`` for the next cycle to 1 only if its skid
occupancy after this cycle, plus ``req_ready`` now, plus ``req_ready`` in the
last cycle, plus 1, is at most 3, and the conditions under Ports of
saury_slice also allow it. In reset both valid and ready are 0. Every
boundary output comes from a flop, so no path crosses the boundary twice.

The top is the sender on req and fill, the slice on ar.

Ports of saury_slice
--------------------

Every slice output comes from a flop, and every input but ``ar_ready`` is
registered inside the slice.

==============  =====  ===  =====  ===============================================
port            width  dir  side   meaning
==============  =====  ===  =====  ===============================================
clk             1      in   north  core clock
rst_n           1      in   north  synchronous reset, active low, registered at the top
slice_id        3      in   north  slice number, tied at the top
req_valid       1      in   north  request valid
req_ready       1      out  north  request ready
req_data        80     in   north  request word
cfg_valid       1      in   north  one-cycle write of a descriptor or the prefetch distance
cfg_target      5      in   north  0 to 15 descriptor, 16 prefetch distance
cfg_data        69     in   north  descriptor, or prefetch distance in bits 3:0
cfg_invalidate  1      in   north  one-cycle pulse, starts the cache clear
fill_valid      1      in   south  fill valid
fill_ready      1      out  south  fill ready
fill_data       128    in   south  header
fill_entry      5      in   south  miss-tracker entry (fill id bits 4:0)
fill_resp       2      in   south  AXI response
ar_valid        1      out  south  read address valid
ar_ready        1      in   south  read address ready
ar_addr         40     out  south  byte address
ar_len          8      out  south  beats minus one
ar_fetch        1      out  south  1 for a header fetch, 0 for a payload burst
ar_entry        5      out  south  entry of a fetch, 0 for a burst
ar_user         28     out  south  request tag, 0 for a fetch
evt_hit         2      out  south  events this cycle, see Events and counters
evt_miss        2      out  south
evt_prefetch    2      out  south
evt_replay      2      out  south
evt_drop        2      out  south
evt_fill_error  2      out  south
evt_empty       2      out  south
scan_en         1      in   north  scan shift enable, also the clock gates' SE
test_mode       1      in   north  test mode
scan_in         4      in   north  scan chain inputs
scan_out        4      out  south  scan chain outputs, 0 before stitching
==============  =====  ===  =====  ===============================================

Every port is on ``clk``. ``slice_id`` is registered like the other
inputs. ``ar_ready`` drives the load enable of the AR output register
through a little logic, as the boundary handshake allows. A
``cfg_target`` of 17 or more is ignored, and
so are bits 68:4 of ``cfg_data`` with target 16. The top builds ARID as
``{ar_fetch, slice in half, ar_entry}`` and routes a fill to the slice named
by ``fill*_id[6:5]``. A slice takes at most one request, one fill and one
configuration write per
cycle, and issues at most one AR per cycle. A request taken at a later edge
than a ``cfg_valid`` write uses the written descriptor or prefetch distance.
One taken at or before that edge may use either.

The lookups in flight of a slice are the requests in its input register
and skid queue, its decode register, its stage-5 lookup and the two ready
grants still outstanding (``req_ready`` in this cycle and the last), walker
lookups included. A slice keeps ``req_ready`` at 0 while its free
miss-tracker entries or its free replay-queue slots do not exceed the
lookups in flight, while the skid rule under Boundary handshake forbids it,
and during a cache clear. ``fill_ready`` never waits on ``ar_ready`` or on
requests.

A fill is taken in every cycle, but only a fill for an entry whose header
fetch has left the slice and not yet been answered changes anything. A fill
for any other entry, including one whose fetch is still waiting for the AR
port, counts as a fill error and changes nothing.

``req_ready``, ``fill_ready``, ``ar_valid`` and every ``evt_*`` are 0 after
every edge at which the slice's ``rst_n`` is 0. ``fill_ready`` is 1 after
every edge from the second one at which ``rst_n`` is 1. The slice then clears its
cache for at least 128 cycles, because the tag macros power up with random contents,
and raises ``req_ready`` after that. Every descriptor copy is disabled and
the prefetch distance is 0 until the top writes them.

Reset
-----

Both resets are asserted asynchronously and pass through a two-stage
synchronizer at the top, so each domain leaves reset two edges of its own
clock after its reset pin rises. Below, edge *k* is the *k*-th rising edge of
the clock after the reset pin rises. Each reset must stay low for at least
16 cycles of ``hclk`` (40 ns) and of ``clk``.

Core reset (``rst_n``) alone:

* ``req*_ready``, ``fill*_ready`` and ``m*_arvalid`` clear as ``rst_n``
  falls, through the synchronizer and without a clock edge, so none of them
  can go metastable then. At
  every rising ``clk`` edge that follows the fall of ``rst_n`` by at least
  1.4 ns at the pins they are 0, so from the first such edge, the second or
  third after the fall, no transfer is taken on ``req*``, ``fill*`` or
  ``m*_ar*``. At an earlier edge a port
  may still show a handshake, and that transfer is lost with the rest of the
  traffic that the reset cuts. A pending AR is withdrawn, which AXI permits
  only because the memory network is reset with the core domain.
* Caches, miss trackers, replay queues and crossbar queues are emptied.
  Every register returns to its reset value, so every surface is disabled,
  PREFETCH is 0 and the counters are 0.
* ``req*_ready`` and ``fill*_ready`` are 0 at every edge up to and
  including edge 3 and are first 1 at edge 4 (edge 5 if ``rst_n`` rises
  close enough to an edge to leave the synchronizer metastable). A request
  taken at the first edge at which ready is 1 is handled normally.
* Each slice then clears its cache for 128 cycles, so a request taken in
  the first 160 cycles can wait in the crossbar queues until the clear ends.
  It is decoded after the clear, with whatever descriptor is committed by
  then. With none written it is dropped, because every surface is disabled.
  A descriptor written meanwhile follows the commit rule in When requests
  meet.
* No fill may arrive for a fetch issued before the reset. A fill that does
  arrive is a fill error at best.
* An AHB-Lite access whose address phase is sampled while ``rst_n`` has
  been low for at least 4 ``hclk`` cycles ends with ERROR, and so does a
  waiting access once the reset has lasted that long. An access sampled 16
  or more ``hclk`` cycles after ``rst_n`` rises completes normally. Between
  the two, either response is allowed. An access that ends with ERROR has
  no effect that outlasts the reset.
* A core reset shorter than the 16 cycles required above, even a pulse of
  under one ``clk`` cycle, still ends an access that waits during it with
  OKAY or ERROR within 10 ``hclk`` cycles of ``rst_n`` falling, and an
  access that ends with ERROR has no effect after the reset. No access
  waits for ever.

Fabric reset (``hresetn``) alone:

* ``cfg_hreadyout`` is 1 while ``hresetn`` is low, from the moment it
  falls and without a clock edge, as the AMBA AHB-Lite protocol
  specification asks in its reset section. The pin sets that flop directly.
  ``cfg_hresp`` clears as ``hresetn`` falls, through the synchronizer,
  and is 0 at every ``hclk`` edge that follows the fall by at least
  1.7 ns at the pins. ``cfg_hrdata`` is 0 from the first ``hclk`` edge
  after the fall. All three stay so until a transfer is sampled.
  This holds at power-up as well.
* Only the AHB-Lite protocol logic and its half of the crossing are reset.
  Descriptors, PREFETCH, CONTROL, counters and all traffic on the request,
  AR and fill ports carry on unchanged, and no port's ready drops because
  of it.
* An access cut by the reset either takes effect entirely in the core
  domain or not at all. It is never repeated, and no access is invented.
* A transfer may be sampled at any edge of ``hclk`` after ``hresetn``
  rises, edges 1, 2 and 3 included, and is served normally. A transfer
  sampled while the synchronized reset is still low waits with
  ``cfg_hreadyout`` low until that reset has ended and the crossing is idle,
  and then completes, within 20 ``hclk`` cycles of its address phase.

Control outputs (ready, ``m*_arvalid``, ``cfg_hreadyout``, ``cfg_hresp``)
are never unknown from the first edge of their domain's reset on. Payload
outputs are meaningful only with their valid.

When requests meet
------------------

Each case below gives the outcome seen at the ports, or says that the order
is free. The testbench matches bursts to requests by ARUSER, so tags should
be unique.

Two requests for one tile in one cycle
   Both ports present a request for the same tile (so the same slice) at
   the same edge. Both are taken, and the crossbar's round-robin arbiter
   for that slice passes them one cycle apart in either order. If the
   header is cached both hit. If not, both count as misses: the first
   allocates an entry and fetches, and the second matches that entry and
   waits on it. The header is fetched exactly once, and the two bursts are
   equal but for ARUSER, in either order.

A hit on an in-flight miss
   A lookup for a header whose fetch is still in flight matches the fetch,
   counts as a miss and waits in the replay queue. No second fetch is
   issued. Its burst follows the fill in replay order. This holds for a
   walker fetch too.

A hit against a replay
   A hit and a replay that are both ready for the burst generator in one
   cycle are served hit first. The replay that loses holds back the next
   demand lookup for one cycle, so it leaves within a few cycles however
   many hits follow. Traffic that only hits is never slowed by this.

One busy slice
   A port whose crossbar queue at a slice is full stops at its next request
   for that slice, which waits in the port's two-entry input buffer with one
   more request taken behind it. A slice that holds ``req_ready`` low
   therefore stalls each port's requests to every other slice after at most
   four requests for it.

A fill against a lookup of the same set
   The install of a filled header and a lookup of the same set see the set
   whole, either as it was before the install or as it is after. A lookup
   for the header being installed either hits or waits on its entry, so it
   gives exactly one burst and no second fetch. A lookup for the header
   being evicted either hits the old header (and its burst uses the old
   header) or misses and fetches it again. A burst never combines one
   header's tag with another's data. Installs run one at a time, lowest
   entry first, three cycles each, so a fill's install has no fixed bound.
   Until it, a lookup of that header counts a miss and waits on its entry,
   with no second fetch.

An install against the walker
   Installs take precedence over walker lookups, which wait. A walker lookup
   for the header being installed sees it as cached or in flight and fetches
   nothing.

A descriptor commit against traffic
   Every request is decoded with either the old or the new descriptor of its
   surface, whole. A request taken at a ``clk`` edge after the ``hclk``
   edge that ends the DESC_CTRL write (``cfg_hreadyout`` 1) uses the new
   descriptor.
   A request taken earlier can use either, because it may still be queued.
   Within one slice, once a request has used the new descriptor every later
   request does.

An invalidate against traffic
   Every miss-tracker entry in use when the invalidate starts is retired.
   It still serves the requests already waiting on it, but its header is
   never installed and no later lookup joins it. Requests taken at a port
   after the write to CONTROL ends look up only after the clear, so they
   never use a header fetched before the invalidate. They hit only headers
   fetched after it and otherwise fetch again. Requests taken earlier may
   hit old headers or join old fetches. Fills are taken throughout,
   including those of retired entries. To make rewritten header memory
   visible, rewrite it first and then write CONTROL.

A fill error with waiting requests
   See Fill errors. Requests already waiting on the failed fetch are
   dropped, and any other order of events is free.

A fill with a bad id
   A fill beat with ``fill*_id[7]`` at 0 is taken, dropped at the head of
   the fill return and counted once as a fill error at the top. A beat for
   an entry that has no fetch in flight in the addressed slice (including
   entries at or above MISS_ENTRIES) is taken, dropped and counted once as a
   fill error in the slice. In both cases no entry, cache line or burst
   changes. An entry has a fetch in flight from the cycle its fetch leaves
   the slice until its fill, which can be before the fetch shows on
   ``m*_arvalid``, so a testbench can be sure of a bad entry only in a slice
   with nothing outstanding or for entries at or above MISS_ENTRIES. The
   memory network must never return two fills for one fetch, because a late
   duplicate can be taken as the data of a new fetch that reuses the entry.

Fills for one half
   Fills of one fill port reach their slices in the order in which they were
   taken. A slice that holds ``fill_ready`` low (only around its reset)
   holds up the later fills of its half.

Ordering
   Within one slice, requests that miss leave the replay queue in the order
   in which the slice took them, whether they give a burst, an empty count
   or a drop. Hits of one slice keep their order among themselves. A hit
   may pass requests that are waiting in the replay queue, even ones for the
   same header. The crossbar keeps order only among the requests of one
   port to one slice. Between slices, between the two ports, and between
   fetches and bursts the order is free, and fetches and bursts interleave
   freely on a master.

A full miss tracker or replay queue
   The slice holds ``req_ready`` at 0, its crossbar queues fill and the
   request ports stop. Nothing is lost or issued twice, and traffic resumes
   when fills return.

Fill errors
-----------

A fill is an error when ``fill*_resp[1]`` is 1 (SLVERR or DECERR), when its
header has a length field above 16, or when its id is bad (see above). Each
error beat adds one to COUNT_FILL_ERROR.

An error fill for an entry in flight installs nothing, and its fetch no
longer matches lookups. Requests waiting on it are dropped as they reach the
replay head (each counts a replay and a drop). A request taken at a port 8
or more cycles after the edge at which the error fill is taken looks the
header up again and, if it misses, fetches it again. At the slice boundary
the same 8 cycles are counted from the edge at which the slice takes the
error fill to the one at which it takes the request. A request taken earlier
is either dropped or served normally, depending on whether its lookup comes
before or after the entry is marked failed. A walker fetch is treated the
same way. If no request has joined it, its error only counts.

Latency and throughput
----------------------

Latencies are counted in ``clk`` edges, starting with the handshake edge as
edge 0 and ending with the first edge at which ``m*_arvalid`` of the
matching AR is 1. They are measured on isolated probes with no other traffic
and the walker idle (PREFETCH 0 is simplest).

============  ===================  ===================================  =====
figure        edge 0               last edge                            bound
============  ===================  ===================================  =====
hit latency   request handshake    its burst's ``m*_arvalid``           11
fill latency  fill handshake       first dependent ``m*_arvalid``       11
============  ===================  ===================================  =====

For the hit latency the header is already cached. For the fill latency a
single request waits on the fetch, and the dependent burst is its burst.

Throughput is measured on all-hit traffic with ``m*_arready`` held at 1, over
a steady window of at least 1,000 cycles, with PREFETCH 0 so that only
payload bursts use the masters. Each slice takes at most one request a cycle
and each master issues at most one AR a cycle, so the traffic must spread
its tiles evenly over the slices of both halves. The block must reach two
requests taken and two payload bursts issued per cycle (``FIGURE
requests_per_cycle`` and ``FIGURE bursts_per_cycle`` at least 2.0).

At the slice boundary the same definitions give bounds of 7 edges for both
paths, counted from the edge at which the slice's input register takes the
request or fill to the first edge at which ``ar_valid`` is 1. The top adds
three: two registers before the slice and the AR output register after it.
An isolated hit therefore takes 10 edges and an isolated fill 7, as
planned in the Saury-MW plan (Latency).
