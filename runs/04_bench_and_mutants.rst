Bench and mutants
=================

``signoff run signoff/saury_top.toml --only design,bench`` first failed every
run at cycle 70::

    BENCH FAIL cycle 70: AHB hreadyout low with no transfer

The AHB master wrote the pins from static tasks of a class, and Verilator
did not evaluate the slave's address-phase decode again after those writes,
so the design saw each address phase one hclk edge late. The bench now
writes the pins from a module process shortly after each falling edge of
hclk, and drives the resets and test_mode the same way. No RTL change came
from this. All twelve runs then passed::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    figures: bench_requests_per_cycle=2 bench_bursts_per_cycle=2
             bench_hit_latency_cycles=10 bench_fill_latency_cycles=7

The first mutant run caught 22 of 30 over all modules and 12 of 20 in
control logic at the top. Most survivors sat in the miss tracker's credit
and walker counts, which only a full tracker reaches. We added a per-slice
full-tracker run (three rounds of exactly eight fetches, error fills on
entries 0 and 5, the walker held at its cap of 4), an invalidate with every
entry waiting, and a replay waiting under a continuous hit stream.

=====================  ================  =================  ================
configuration          all modules       control logic      bar
=====================  ================  =================  ================
top, first bench       22 of 30          12 of 20           26 and 14
top, sharper bench     25 of 30          16 of 20           26 and 14
slice, sharper bench   28 of 30          19 of 20           26 and 14
=====================  ================  =================  ================

The workload run now also fails when the all-hit window gives fewer than
two requests or two bursts a cycle, or a latency probe exceeds 11 cycles
(seen failing with the request bound raised to 2.5). It caught nothing new.

Two top survivors looked reachable from the ports. Bit 1 of slice 4's skid
sum in the req_ready rule, inverted, is equivalent: the sum is compared with
3, and inverting bit 1 maps 0 to 3 onto 2, 3, 0, 1 and 4 to 7 onto 6, 7, 4, 5,
so the comparison never changes. The prover left it undecided at this size,
which is why the all-modules bar stays open with a 'tool:' row. Slice 7's free
replay slots read two high only while the head buffer holds two or three
requests, and those have already left the macro, so by our reading the macro
still never overflows (not proved). Others we believe no legal input reaches
(not proved): the AHB hold registers loading while not idle, core_live
ignoring the request-low rule (it matters only for core resets under the
specification's 16 cycles), the replay macro's write clock inverted, and
the replay-queue bypass off (the fill round trip hides the two cycles).
The top's all-modules bar stays open in signoff/pending.

Fabric reset, back-to-back transfers and the survivors
------------------------------------------------------

The slave's ``cfg_hreadyout`` flop is now set by ``hresetn`` itself, so the
interface (Reset) asks for ``cfg_hreadyout`` at 1 from the moment the pin
falls, power-up included, and for ``cfg_hresp`` and ``cfg_hrdata`` at 0
from the first ``hclk`` edge. The bench judged the power-up reset from its
fourth edge and later resets from their third, one edge later than the
interface. It now checks ``cfg_hreadyout`` 0.1 ns after ``hresetn`` falls
and at every edge of the reset, and ``cfg_hresp`` and ``cfg_hrdata`` from
the values that the first edge leaves. Outside reset, ``cfg_hreadyout`` may
be low only in a data phase from the first edge after the release (the
two-edge allowance is gone), and ``cfg_hrdata`` may be non-zero only when a
read completes. The fabric_reset run also drops ``hresetn`` in the first
cycle of an ERROR response, so that ``cfg_hresp`` is 1 when the reset
starts. The RTL before the change fails at power-up and at both resets that
cut an access::

    BENCH FAIL cycle 0: AHB hreadyout 0 just after hresetn fell
    BENCH FAIL cycle 2: AHB hreadyout 0 at hclk edge 1 of a fabric reset

A copy of the slave that clears ``cfg_hresp`` one edge late in reset fails
with ``AHB outputs after hclk edge 1 of a fabric reset: hresp 1``, and one
that keeps the read data after a read with ``AHB hrdata fffffff0 outside
the completion of a read``. These copies, and the others named below, were
edited and built in the build folder only, and the RTL is unchanged.

The AHB-Lite master can now drive each address phase during the wait states
of the transfer before it, as a real master does. The registers run sends
25 such transfers: writes each followed by a read of the same word, a
halfword write and a doubleword read in the middle of the stream (both must
get ERROR and change nothing), and runs of writes and of reads. Their data
phases last 3 to 8 ``hclk`` cycles. A copy of the slave whose address
registers load in every cycle fails with ``back-to-back read 3 of 010
returned 00000000, expected 13579ad0``. Back-to-back transfers also cover
the wait for a busy crossing in the slave's WAIT state.

Coverage lacked the ERROR taken from WAIT, not from CROSS (the cut write of
the core_reset run reaches CROSS). The core_reset run now has a write and a
read back to back, with the core reset falling 0 to 2.5 ns after the
falling edge at which the write's completion shows. The read is sampled as
the write ends, waits for the crossing and gets ERROR after 5 or 6 cycles
in all six cases. The write must end with OKAY, and the read with ERROR if
it still waits once the reset has lasted four ``hclk`` cycles. A slave
whose WAIT state ignores the core domain fails with ``read waiting behind a
write when the core reset fell never ended``. What coverage still lacks is
the slave's ``default`` case, which only the two unused state codes reach.

The walker's wait for the sweep is checked at the ports, because the bench
may not look inside the design. In the commit_traffic run the walker of
every slice stops at its cap of four on held fetches, with steps 5 to 15 of
its walk cached in sets 85 to 95. The invalidate retires the four, and
their fills are let go as soon as the CONTROL write ends, early in the
sweep. Each of the eleven tiles must then be fetched exactly once. A copy
of the slice that lets walker lookups through during the sweep fails 88
times (eleven tiles in each of eight slices), starting with ``walker step 5
after the sweep: 0 fetches of header 0000002a80 in slice 0, expected 1``.

Survivors
~~~~~~~~~

Survivor 3, bit 1 of slice 7's replay head count stuck at 0 in the free
slot count, is reachable. With two or three requests in the head buffer the
count reads two high, so a full slice holds 130 waiting requests instead of
128. Nothing is lost (by our reading the macro still never holds more than
128, not proved), so only the number of requests taken shows it. The
full_tracker run now fails when the ports stall after a different number of
requests for one slice than for slice 0. Every slice gives 136, and the
mutant gives 138 on slice 7::

    BENCH FAIL cycle 5653: slice 7 replay queue full after 138 requests, slice 0 after 136

Survivor 8 is not equivalent, and the argument above was wrong. The ready
rule adds 1 to the skid sum and compares with 3, so ready rises only for
sums 0 to 2. With bit 1 of the sum inverted it rises for sums 0, 2, 3 and
5. A search over every state of the accept logic (skid count, input
register, the two grants in flight, any take, valid and credit, in a short
script that is not kept) reached 6 states from reset, none with a sum of 3
or 5, so the skid queue never overflows. A sum of 1 is reached, though, so
the ready of an idle slice runs 1, 0, 0 instead of staying 1, and a request
can wait two more cycles in the crossbar. The workload's hit probes now go
to every slice in each of the three ``clk`` phases modulo 3 (24 probes
instead of 16), and the mutant gives a hit latency of 12 against the bound
of 11.

Survivor 12, the hold registers loading in every cycle, still survives the
back-to-back transfers, and we hold it equivalent for every master that
keeps to AHB-Lite. With the mutant the hold registers follow the address
and data registers one ``hclk`` edge late. The address registers load only
while ``cfg_hreadyout`` is 1, so they stay put from an access's address
phase until after it completes. The data register follows ``cfg_hwdata``,
which a master holds through every wait state of a write. The core takes
the hold registers once for each request, at the third ``clk`` edge after
request rises (3.53 ns at most), and request is high only within a data
phase. A fabric reset that cuts an access drops request at its first edge,
and the hold registers first change at the second, 5 ns after the last edge
at which request was high, later than any capture. Only write data that
changes during a wait state would show the mutant, and AHB-Lite forbids
that.

Survivor 106 (numbered 105 in the earlier run), the sweep term of slice 3's
walker_allowed stuck at 1, survives the sweep case. The header cache issues
no lookup but a drop while the sweep runs, so a walker tile let into decode
waits there and looks up after the sweep. The term can only make the first
walker lookup after a sweep come a little earlier, and the interface leaves
the walker's timing free. A copy with the term removed in every slice
passes the commit_traffic run. Survivors 24, 96, 97 and 107 are the earlier
24, 95, 96 and 106 and were not looked at again.

=========================  ======================  ======================
figure                     before                  after
=========================  ======================  ======================
bench runs                 12 of 12 pass           12 of 12 pass
mutants, all modules       26 of 30                28 of 30
mutants, control logic     16 of 20                16 of 20
coverage, lines            99.11% (669 of 675)     99.56% (672 of 675)
coverage, branches         99.02% (303 of 306)     99.67% (305 of 306)
hit probes                 16                      24
workload cycles            3,448                   3,739
=========================  ======================  ======================

Bench and coverage before are the new RTL with the old bench. Mutants
before are the last full sign-off run (Top ECO and supply grid), on the RTL
before the slave change. No mutant run was made with the old bench on the
new RTL. The figures after are from ``signoff run signoff/saury_top.toml
--only design,bench``, ``--only coverage`` and ``--only mutants``. The gate
runs were not made. The replay count check compares slices with each other,
so a fault that moves every slice alike passes it (a copy with survivor 3's
fault in every slice gave 138 on each and passed).
