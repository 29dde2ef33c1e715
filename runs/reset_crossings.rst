Reset crossings
===============

Until release 1.4 each crossing had a combined reset: ring_bridge reset both ends of the ring handshake with
rst_ring_n & rst_core_n, and smp_cdc both ends of the sample FIFO and the strobe crossing with rst_adc_n &
rst_core_n, each end through an rst_sync on its own clock. rst_sync releases on its clock but clears its output at
once, so a reset of one domain cleared registers of the other domain between that domain's clock edges, while the
logic that read them there was reset by its own domain alone. Three outcomes followed when the clear landed within
a setup or hold time of a reader's edge:

* rst_core_n with a ring request pending: the node's registers read core_up_synced, answer_synced and answer_seen
  as they were cleared. waiting could fall with no answer started, which left the request pending and every later
  request to the block answered busy until rst_ring_n, and answer_synced and answer_seen could differ at that edge,
  which sent an answer without error for an access that the core never made.
* rst_ring_n in the cycle of access_req: reg_decode, reset by rst_core_n alone, could take waiting without
  part_req, so that access_busy stayed high until rst_core_n, and the enable of u_config_gate could change at its
  clock edge and load the top's configuration registers on a cut pulse.
* rst_adc_n alone cleared head_valid, gap, commit_pending and strobe_seen between clk_core edges, which trk_intake
  and scu read, so trk_ready could go metastable.

The top's crossing entry of scheme "reset" let these paths pass the crossing check, since its reason stated the
release alone.

Fix
---

Each end is now reset by its own domain's reset alone (commit 4e26b79). The other end learns of the reset from the
reset end's up flag through a two-flop synchronizer and clears its own side at its own clock edge:

* ring_bridge, ring side: ring_up mirrors core_up_synced, request_toggle is cleared while the core is seen down, and
  a pending request is answered with an error as soon as core_up_synced falls. The answer toggle crosses one stage
  later than core_up, so a toggle that the core reset flips is never seen before the core is seen down.
* ring_bridge, core side: core_up rises only once ring_up, synchronized without a reset, shows that the ring side
  has seen the core down, however short the core reset was. request_seen is cleared while the ring is seen down,
  the request toggle crosses one stage later than ring_up, and an access in service when the ring goes down
  completes and drops its answer.
* smp_cdc: the read side is live when read_up and the synchronized write_up are both high, and clears its pointer,
  head and strobe crossing otherwise. read_up rises only once the write side has shown write_up low. The write
  side mirrors read_up in write_up and clears its pointer while it sees the read side down. Both pointers cross
  through one more register than the up flags. The sample gap comes in the first live cycle after a restart.

The entry's reason in the top's sign-off configuration now states the assertion too.

Check
-----

``make check-reset-crossings`` (scripts/reset_crossings) reads the RTL's structure, follows each reset port
through logic and through every register's asynchronous reset, and lists the registers that it reaches in another
clock domain. It then simulates the synthesized netlists of both levels, four-state, with each reset asserted at an
edge of the other domain: rst_core_n at the clk_ring edge after a read of ALARM_THRESH, rst_ring_n at the clk_core
edge that samples access_req of a read of partition 0's PART_ID and of a write of ALARM_THRESH, and rst_adc_n at
the clk_core edge after commit_pending rises. Each comes once 1 ps after the edge, with the listed flip-flops'
outputs unknown at it, and once 1 ps before the edge, so that each synchronizer's first stage takes the new value.
The checks are the stated outcomes: the pending read answered with an error and data 0 (or with its data where the
core had answered before its reset), the next request taken; the access completed or not made, ALARM_THRESH old or
new and the next reads served; trk_ready known, an update taken and the next strobe committed; and no unknown
output of the block at any edge. The netlist is simulated because an unknown register value does not pass an if
statement of the RTL, on which the check first passed on the old design too.

Before and after, with the synthesized netlists of each RTL::

   $ scripts/reset_crossings/run --rtl <a079843>/rtl --synth <a079843>/build --case core
   RESET CROSSINGS FAIL: 1401 errors, 2 of 2 cases run, 49 flip-flops made unknown
   $ ... --case ring_read
   RESET CROSSINGS FAIL: 7825 errors, 1 of 2 cases run, 49 flip-flops made unknown
   $ ... --case ring_write
   ALARM_THRESH 0000X00X after a ring reset at the write of ALARM_THRESH after the core edge, 00001000 before
   RESET CROSSINGS FAIL: 3 errors, 2 of 2 cases run, 49 flip-flops made unknown
   $ ... --case adc
   RESET CROSSINGS FAIL: 755 errors, 2 of 2 cases run, 49 flip-flops made unknown

   $ scripts/reset_crossings/run
   rst_core_n none
   rst_adc_n none
   rst_ring_n none
   RESET CROSSINGS PASS: 8 cases, 6840 core and 883 ring cycles with no unknown output, 0 flip-flops made unknown

On the RTL of a079843 the structural read lists 62 register variables: 9 of the ring side and 19 of the FIFO's
write side that rst_core_n clears, 23 of the FIFO's read side that rst_adc_n clears, and 11 of the handshake's core
side that rst_ring_n clears, the rst_sync and sync_bit stages among them. The bench makes the 49 flip-flops of the
first, third and fourth groups unknown. No case asserts rst_core_n at a clk_adc edge: every register of the write
side that reads the 19 was reset with them, and the FIFO memory that they address holds no word that is read after
the reset. On the mended RTL the list is empty.

The bench gained two steps for the new branches, which its old steps no longer reach because the access in flight
now completes before either end learns of the reset (commit 49e39ec): reset_core ends with a read whose last byte
the core reset follows at once, which must get an error answer with data 0, and reset_ring with a ring reset while
the core serves a partition read, whose answer must be dropped.

Timing at the ring
------------------

The extra stages cost one clk_ring cycle for an answer and one clk_core cycle for a request. A simulation of the RTL
with 40 accesses of each kind at random phases gave, from the clk_ring edge that samples the last request byte to
the edge that samples the first answer byte:

.. list-table::
   :header-rows: 1

   * - Access
     - Release 1.4
     - Mended
   * - top register (ALARM_THRESH)
     - 5 cycles
     - 6 cycles (0.30 us)
   * - partition register (PART_ID)
     - 7 cycles
     - 8 cycles (0.40 us)
   * - first request taken after rst_core_n rises
     - fifth clk_ring edge
     - fourth; the third as well under the conditions that the interface specification gives (Control ring)

The ring node's readiness after rst_ring_n is unchanged: in the same simulation a passing frame whose first byte
was sampled at the fifth clk_ring edge after rst_ring_n rose, or later, passed whole, and one sampled at the second
to fourth edge was dropped whole, at three phases of the release (2, 17 and 32 ns after a ring edge).

Layout
------

The partition is unchanged and its layout run 69 was rebuilt with the same DEF (sha256 d5615056...). The top was laid
out again as run 71 on the views of run 69. At the ECO stage its setup slack at the slow corner is +0.427 ns and its
hold slack at the fast corner +0.107 ns; the global route exceeds the reduced capacity on 49 gcell edges, at most two
tracks over, against 15 in run 70, in the strip's middle above partition 2 where scu and trk_intake now meet. The
placement of the changed netlist moved the units along the strip; detailed routing closes with no violation.

Sign-off
--------

Both levels were signed off on layout runs 69 and 71 in one run of ``make -k -j3 signoff RECORD=1
SIGNOFF_CORES=8`` on the checkout (55 minutes)::

   SIGNOFF PASS vsm_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jamuna_vsm: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  crossings    3 of 3 items passed, 236 s
   RESET CROSSINGS PASS: 8 cases, 6840 core and 883 ring cycles with no unknown output, 0 flip-flops made unknown
   FLAT PASS: both levels read flat, 3 modes at 2 corners timed with propagated clocks
   IR COMBINED PASS: VDD 0.172% (top), VDD_MON 0.504% (u_part3), VSS 0.611% (u_part0) against 1.6% at sweep power, worse of both solvers
   HANDOFF PASS: 34 files, 423.9 MB

Every other own check passed in the same run (scan shift, BIST, four-state power sequence in seven cases, clock
tree, UPF, wells, report buffer and res_pipe proofs, floorplan, equivalence of both levels) except the idle power
check, which stopped on its own bound: the sweep's activity file ended 1,034 ps short of the window, against the
1,000 ps that it allowed. The file ends at the last event before the window's end, which can be up to half a
clk_core period (3.226 ns) away, so the bound became that (commit dc8b97a), and the check run on
its own on the same layouts passed::

   POWER FAIL: sweep activity covers 1206952966 ps of 1206954000
   POWER PASS: idle standard-cell power 8.595 mW is 5.5% of full load 155.173 mW (limit 15%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (runs 69 and 70)
     - Runs 69 and 71
   * - top setup / hold (ns)
     - +0.224 / +0.103
     - +0.450 / +0.107
   * - partition setup / hold (ns)
     - +0.264 / +0.101
     - +0.264 / +0.101
   * - flat setup, func / monoff / shift (ns)
     - +0.213 / +0.217 / +0.998
     - +0.213 / +0.427 / +0.858
   * - flat hold, func / monoff / shift (ns)
     - +0.101 / +0.102 / +0.058
     - +0.101 / +0.107 / +0.101
   * - block power at sweep (mW)
     - 192.986
     - 192.774
   * - idle power
     - 5.4%
     - 5.5%
   * - top global-route overflow (gcell edges)
     - 15
     - 49
   * - top coverage, lines / branches
     - 98.795% / 98.248%
     - 99.326% / 98.679%
   * - top mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - top drop, VDD / VDD_MON / VSS
     - 0.225% (worst)
     - 0.160% / 0.137% / 0.225%

Flat hold in shift mode is back to +0.101 ns, so the pending row for it is closed: scan_out[20]'s path no longer
binds in run 71, and the worst shift path is the partition's own (u_read_a word to u_replay word4), as in func mode.
The top's global route overflow rose from 15 to 49 gcell edges, and its pending row now names run 71.

Not run
-------

* The bench's runs on the old RTL with the new bench steps (the steps were written for the new branches).
* The reset crossing bench on the final netlists: it takes the synthesized ones, whose register names the
  synthesis record maps. Equivalence of the final netlists with the RTL is proved by sign-off's equiv and rtl checks.
* A case with rst_core_n at a clk_adc edge (section Check).
