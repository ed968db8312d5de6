Surviving mutants
=================

The last full sign-off runs left four survivors at the top (24, 96, 97 and
107) besides 12 and 106, which the bench and mutants record answers, and two
in the slice (22 and 91). Slice 91 is the top's 96 in the slice's own
tracker. The draw has not moved. ``signoff run signoff/saury_top.toml
--only mutants -j 2`` on the unchanged tree drew the same 30 and 20 mutants
and left the same six top survivors, in 924 s.

Each survivor was also applied by hand to a copy of the RTL outside the
repository, in its own slice or in all eight, and built with the bench's
Verilator command. Every copy ran the twelve runs from a start of zeros and
from all ones. One survivor is now caught, three are equivalent by the
arguments below, and one changes only a timing that the interface leaves
free.

Survivor 107
~~~~~~~~~~~~

The reset value of the filled flag of slice 7's entry 4 is inverted (the
entry is read off the mutated netlist). After every reset that entry asks
for an install with the index and header it held before the reset. The
sweep that follows every reset clears set 0 in the first cycle after the
release, and installs take priority over it, so the install writes its tags
two cycles later while the sweep waits at set 1. A stale header therefore
outlasts the sweep only if it lies in set 0. At power-up the index is
whatever the flops start with (all ones in the mutant runs, which is set
0x1F), so no run showed it.

The core_reset run now ends with a case for this. Eight misses a slice on
headers of set 0, with their fills held until all 64 fetches are out, leave
a set 0 header in every entry of every slice. The core is then reset and
the same 64 headers are asked for again. The interface (Reset) empties the
caches at a core reset, so each header must be fetched once, and the
counters must read 64 misses and no hit. The mutant now fails::

    BENCH FAIL cycle 12693: set 0 header after a core reset: 0 fetches of header 0070013030 in slice 7, expected 1
    BENCH FAIL cycle 12852: set 0 headers after a core reset: COUNT_HIT 1, expected 0

A copy with the fault on every entry of slice 0, where the slice's own draw
puts its mutants, fails on four headers, one for each way of set 0. The
same case on headers of set 1 passes with the drawn mutant, as the sweep
clears them.

Survivor 24
~~~~~~~~~~~

The write clock of slice 7's replay register file is inverted, so a write
lands at the falling edge in the middle of its cycle and not at the rising
edge that ends it. Enable, address and data are the same at both edges,
because all of them come from flops on the rising edge of ``clk`` (the
stage-5 result, the tracker state and the write pointer), and nothing from
a pin or from the reset reaches them in between. Reads are still taken at
the rising edge. A read at that edge sees different contents in the two
cases only if it reads the row written in the same cycle, and the model's
collision check, which sees the same enables and addresses in both, then
returns X in both. No read data can change, and read data are all that
leave the macro. We hold it equivalent.

A copy with the inverted write clock in all eight slices passes every run.
A second copy gave each replay register file a shadow array written on the
falling edge and compared the two at every read, and found no difference in
4,824 reads over the twelve runs.

Survivors 96 and 91
~~~~~~~~~~~~~~~~~~~

``busy[5]`` is stuck at 1 in entry 5's release term (slice 6 at the top).
The mutant differs from the design only while entry 5 is free. A free entry
has its filled and failed flags, its fetch flag and its count at 0. They are
cleared at reset and at release, a fill counts only for a busy entry, and a
request appends only to the entry it matches (which is busy) or to the one
it allocates, and keeps that entry busy until it leaves the replay queue.
For a free entry the term therefore reduces to its installed flag with the
count at 0, and the mutant acts only when an install ends on an entry that
has already been freed. This happens when an invalidate retires an entry
whose install has started, because a stale entry with its fill in is freed
as soon as its count is 0. The design then sets the installed flag of the
free entry, and the mutant leaves it clear. The two can also differ in the
stale flag of a free entry, which the design sets at every invalidate.
Neither flag is read while the entry is free, because the match, the install
request and the occupancy counts all need busy or filled, and the
allocation that makes the entry busy again writes every flag and the count.
We hold it equivalent.

A copy with ``busy`` removed from the release term of every entry in every
slice passes every run. On the unmutated RTL a monitor in a copy found the
case twice, both in the commit_traffic run, and no free entry with a flag,
count or replay departure that the argument rules out.

Survivor 22
~~~~~~~~~~~

The mutated netlist shows the constant as the reset value of entry 2's
count, so the entry leaves every reset with a count of 32. The count of a
free entry is only read through ``count_next``, which feeds the release
term (which needs busy) and the entry's own hold. It can only rise by a
request appended to the entry, which for a free entry means its
allocation, and can only fall by a request of the entry leaving the replay
queue, and none waits there. The allocation writes the count with 0 or 1.
We hold it equivalent. The prover proved slice mutant 94 equivalent,
which leaves a count that is not 0 at release. A copy with the count
reset to 32 in every entry of every slice passes every run.

Survivor 97
~~~~~~~~~~~

With the bypass term stuck at 0, slice 5 writes every request into the
register file, even when the queue is empty, and reads it back two cycles
later. Order and room are unchanged, so only the time at which a replay can
leave changes, and only for a request that reaches the queue less than two
cycles before its entry's header is there. A copy of the bench (not kept)
sent a second request for a missing header a few cycles before or after the
first request's fill was let go. Sent up to three cycles before the fill,
or in the same cycle, its burst came 10 or 11 cycles after its handshake,
and 12 with the mutant. Sent one cycle after the fill, it came after 12
cycles in the design too, because no lookup is issued in the install's
slots.

The interface gives no bound to either case. Its hit latency is for a
header that is already cached, and under A fill against a lookup of the
same set a lookup for a header being installed may wait on its entry. For a
request that already waits when the fill is taken the mutant gives at most
11 cycles from the fill, which is within the fill latency bound. Survivor
97 is therefore not equivalent, but no check can be written for it from
the interface, and it stays a survivor.

=============================  =====================  =====================
figure                         before                 after
=============================  =====================  =====================
bench runs, both levels        12 of 12 pass          12 of 12 pass
top mutants, all modules       28 of 30               28 of 30
top mutants, control logic     16 of 20               17 of 20
slice mutants, all modules     29 of 30               29 of 30
slice mutants, control logic   19 of 20 (1 proved)    19 of 20 (1 proved)
top coverage, lines            99.56% (672 of 675)    99.56% (672 of 675)
top coverage, branches         99.67% (305 of 306)    99.67% (305 of 306)
slice coverage                 100% and 100%          100% and 100%
core_reset cycles              12,247                 12,855
twelve runs, simulation        4.1 s                  3.5 s and 3.9 s
=============================  =====================  =====================

Mutants and coverage before are the last full sign-off runs, and the top's
mutants drawn again on the unchanged tree gave the same figures. Bench,
cycles and time before are ``signoff run signoff/saury_top.toml --only
design,bench`` on the old bench. The figures after are from ``signoff run
signoff/saury_top.toml --only design,bench,coverage,mutants -j 3`` and the
same for the slice, whose bench is the same twelve runs. Simulation times
follow the machine's load. The new case adds 608 cycles to the core_reset
run. The survivors left are top 12, 24, 96, 97 and 106 and
slice 22 and 91. The RTL is unchanged.

No proof was run for the three equivalences. The sign-off prover left them
undecided within its minute, and no longer proof was tried. The hand copies
edit the RTL source and not the mutated netlist, and the mutants in all
eight slices are stronger than the drawn ones. The gate-level runs were not
made.
