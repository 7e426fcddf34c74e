Mutants after the test-mode and reset runs
==========================================

The bench's ``test_mode``, ``reset_clk`` and ``reset_apb`` runs were
strengthened. The function checks that judge them then ran on the working
tree of 2026-12-22 (commit 29259f7 with the changed bench, RTL unchanged):

.. code-block:: text

   signoff run signoff/dia.toml --only bench,coverage,mutants --out build/signoff/function -j 4

The mutants were drawn with the default seed, so the draw is the one of the
earlier runs. All three checks passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 111 s
   PASS  coverage     3 of 3 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 355 s
           note: survivor 0 (all): rtl/dia_mbist.sv:77: the value after 'step <= 1'b1;' inverted in 'if (!last_op) begin', in the logic of u_dir.u_mbist_1.step
           note: survivor 93 (control): rtl/dia_mbist.sv:130: '!start' inverted, in the logic of u_dir.u_mbist_2.check_valid
           note: survivor 97 (control): rtl/dia_mbist.sv:48: u_victim_queue_0.u_mbist.has_write stuck at 1
           note: survivor 103 (control): rtl/dia_bank.sv:69: the value after 'if (!read_q) begin' inverted, in the logic of u_dir.u_bank_3.fill_q
   figures: bench_ops_per_kcycle=1500

.. list-table::
   :header-rows: 1

   * - figure
     - CI function run before (build/ci)
     - this run
   * - mutants caught, all
     - 27 of 30 (90%)
     - 29 of 30 (96.7%), one more proved equivalent
   * - mutants caught, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)
   * - survivors
     - 0, 9, 16, 93, 97, 103
     - 0, 93, 97, 103
   * - line coverage
     - 98.77% (803 of 813)
     - 99.51% (809 of 813)
   * - branch coverage
     - 99.16% (356 of 359)
     - 99.44% (357 of 359)
   * - ``bench_ops_per_kcycle``
     - 1500
     - 1500

The ``reset_clk`` run now cuts APB accesses with ``rst_n`` in the setup
phase, in the access phase before its first edge and in a wait state, and
makes an access in the first ``apb_pclk`` cycle after each release. This
reaches the bridge's wait-state answer to ``rst_n`` (``rtl/dia_apb.sv``
lines 120 to 123), which no run reached before. The ``reset_apb`` run cuts
writes with ``apb_presetn`` in the setup and access phases as well, and
requires that they change nothing.

The sustained run was not touched. ``rst_n`` is now low for up to 4.93% of
a run (3.26% before). The four lines still uncovered are the counters' upper
byte carries (``rtl/dia_apb.sv`` lines 338 to 342), which need at least 2^16
events.

Caught now
----------

Mutant 9 (``rtl/dia_reset_sync.sv:32: u_clamp.test_mode inverted at pin A1
of u_rst_sync_pclk.u_bypass``) holds the ``apb_pclk`` copy of ``rst_n`` in
reset whenever ``test_mode`` is high, and in functional mode lets it follow
the pin without the two-edge release. No run made an APB access with
``test_mode`` high, and none released ``rst_n`` just before an access edge.
The ``test_mode`` run now reads ``ID`` with ``test_mode`` high, and also
releases ``rst_n`` in the setup phase of a read, which must then be served
because the pclk-side synchronizer is bypassed (with it in place the access
edge still sees the reset). The ``reset_clk`` run releases ``rst_n`` less
than a clk period before the first access edge of a read begun in reset.
With the mutant the pclk side raises the request before the clk side has
seen it low, and the bridge never answers.

Mutant 16 (``rtl/dia_clock_gate.sv:9: u_region_clock_gate.test_enable
inverted at pin SE of u_region_clock_gate.u_icg``) runs the region clock
always in functional mode, which no port shows, and gates it with the
sequencer's enable in test mode. The ``test_mode`` run now raises
``test_mode`` during a storm in which every fill evicts and asserts ``rst_n``
once eight fills in a row have evicted, so some bank raises its victim output
at the edge that resets the sequencer. With the test enable the region clock
keeps running and the region is reset. With the mutant the region stops with
that victim output high, the open clamps pass it, and the victim queue takes
it once ``rst_n`` rises. ``EVICT_COUNT``, read with ``test_mode`` high after
the reset and before any fill, must be 0. Over 16 seeds the original passed
and the mutant was caught in every one.

Survivors
---------

None of the four changes what the ports show for the macro models as given.

Mutant 0, ``rtl/dia_mbist.sv:77: the value after 'step <= 1'b1;' inverted
in 'if (!last_op) begin', in the logic of u_dir.u_mbist_1.step``. The
mutated step takes the value of ``last_op``. The single-write first element
sets it, and from then on ``last_op`` is high, so engine 1 writes every
element and reads nothing, and ends after about 1,540 cycles instead of
2,561. The sequencer captures the done and fail flags only when all six
engines are done, and engines 0, 2 and 3 take the full 2,561 cycles, so
``BIST`` reads the same. The mutant shows only as a missed fail bit on a
faulty bank 1 SRAM.

Mutant 93, ``rtl/dia_mbist.sv:130: '!start' inverted, in the logic of
u_dir.u_mbist_2.check_valid``. The check strobe of engine 2 is now
``expect_valid && start``. The start pulse comes to an idle engine, whose
``expect_valid`` is low, so engine 2 never compares. Its fail bit stays 0,
which is the correct value for fault-free macros. This too shows only on a
faulty bank 2 SRAM.

Mutant 97, ``rtl/dia_mbist.sv:48: u_victim_queue_0.u_mbist.has_write stuck
at 1``. The last element of engine 4 becomes r0 then w0 at each address.
The added write puts 0 into a word that was just read as 0, and the engine
ends 128 cycles later (1,409 cycles), still before the SRAM engines, so
the flags are captured in the same cycle. Reads and their order are
unchanged, and a write of the value already held is no transition, so no
stuck-at, transition, coupling or address fault of the register file is
found by one engine and missed by the other. It is equivalent even with a
faulty macro.

Mutant 103, ``rtl/dia_bank.sv:69: the value after 'if (!read_q) begin'
inverted, in the logic of u_dir.u_bank_3.fill_q``. The flop's input
``read_q ? fill_q : req_fill`` is inverted as a whole, so a load cycle
stores the inverted ``req_fill`` and the read cycle inverts it back.
``fill_q`` is used in the compare cycle, which always follows a read cycle,
and the bank queue never issues in the cycle after an issue (its
``issued_q``), so every request is loaded in a cycle with ``read_q`` low. The
compare therefore sees the true value. Outside compare cycles ``fill_q``
reaches only the key and mask bits of invalid ways written by the clear,
which no hit, fill or victim reads.

A run that plants a fault in one macro would catch mutants 0 and 93, but
the bench may not reach inside the design (sign-off's design check, item
``bench/inside``) and already has the twelve runs allowed (``bench/runs``).
No port can fault a macro: while ``bist_sel`` is high the engines drive
every macro pin, and each March C- read follows a write of the same word.

Bad inputs
----------

Each strengthened run was seen to fail. The mutants were written into a
copy of the RTL outside the mutants check, built with sign-off's Verilator
command and run with assertions off, as the mutants check does. The last
case changes the bench's expectation instead.

.. list-table::
   :header-rows: 1

   * - bad input
     - run
     - first failing lines
   * - mutant 9 (``A1`` of ``u_rst_sync_pclk.u_bypass`` inverted)
     - ``test_mode``
     - ``ERROR test=test_mode cycle 800: with test_mode high, a read of ID
       gave 0x00000000 with apb_pslverr 1, expected 0x0d1a0001 with
       apb_pslverr 0 (Trondheim-DIA interface specification, section
       Test)``
   * - mutant 9
     - ``reset_clk``
     - ``ERROR test=reset_clk cycle 9418: APB access to 0x000 got no
       apb_pready within 500 cycles (Trondheim-DIA interface
       specification, section Registers)``, then ``BENCH FAIL
       test=reset_clk: watchdog``
   * - mutant 16 (``SE`` of ``u_region_clock_gate.u_icg`` inverted)
     - ``test_mode``
     - ``ERROR test=test_mode cycle 1925: with test_mode high, EVICT_COUNT
       read 0x00000006 with apb_pslverr 0 after rst_n with no fill
       recorded since, expected 0 (Trondheim-DIA interface specification,
       section Test)``
   * - ``rtl/dia_apb.sv`` without the reset check in the wait state (line
       120 made ``if (1'b0)``)
     - ``reset_clk``
     - ``ERROR test=reset_clk cycle 8932: APB access to 0x008 got no
       apb_pready within 500 cycles (Trondheim-DIA interface
       specification, section Registers)``
   * - bench expecting the write cut by ``apb_presetn`` in its setup phase
       to have taken effect (77 instead of 40)
     - ``reset_apb``
     - ``ERROR test=reset_apb cycle 737: WAKE_GUARD after apb_presetn cut a
       write in its setup phase: read of 0x010 gave 0x00000028 with
       apb_pslverr 0, expected 0x0000004d with apb_pslverr 0 (Trondheim-DIA
       interface specification, section Registers)``

Not checked
-----------

- No run plants a macro fault, for the reasons above, so the memory test's
  fail bits are seen only in the netlist simulation (``make bist_sim_bad``,
  one stuck write-data bit in bank 2).
- That the clamps are forced open in test mode is not seen on its own. In
  ``OFF`` the region is held in reset and drives 0 through open or closed
  clamps, and the storm case shows only a stopped region behind open
  clamps.
- The bench judges nothing but the resets, the APB and ``EVICT_COUNT`` while
  ``test_mode`` is high, because the specification leaves the rest open.
- The ``reset_clk``, ``reset_apb`` and ``test_mode`` runs also passed in the
  simulator (seed 1), but the gate-level runs of sign-off's gatesim check
  were not repeated with the changed bench.

Memory-test fault runs
----------------------

Mutants 0, 93 and 97 could show only with a faulty macro, and the
bench may not reach inside the design to plant one. The memory test
therefore runs on the RTL in a testbench of its own,
``tb/dia_bist_faults_tb.sv``, which plants one fault in one macro per
simulation. The runs were made on commit c86c1fc, with the tree clean apart
from the new testbench and the new section of ``sim.mk``. An untracked ``scripts/drc_windows.py`` was also in
the tree, and no run here reads it.

The testbench drives the top's ports only, apart from the fault itself and a
look at the sequencer's state. It releases the resets, waits for ``FILTER``,
writes ``CTRL.bist_start`` and waits for the sequencer to leave ``BIST`` and
return to ``FILTER`` through the wake sequence (interface specification,
section Memory test). It then reads ``STATUS``, which must be 0x0D, and
``BIST``. A case passes when ``BIST`` reads every done bit (0x3F) and exactly
the fail bit of the engine whose macro holds the fault. Every case is a
separate run from reset, on the simulator's netlist command line with the
kit's cell models and the macro models, as the latency check runs. A run takes
under a second.

A fault site is bound into every macro model, and only the site of the macro
named by ``+engine`` and ``+half`` plants its fault. Pin faults are forced at
the model's pins. Cell faults rewrite the model's array at the falling clock
edge, between the model's write and its next read. Every fault uses data bit
37, address bit 2, word 90 as the faulty cell and word 20 as the coupling
aggressor, which fit both macro sizes.

.. list-table::
   :header-rows: 1

   * - fault
     - planted as
   * - ``rdata0``, ``rdata1``
     - read data bit 37 forced to 0 or 1
   * - ``wdata0``, ``wdata1``
     - write data bit 37 forced to 0 or 1
   * - ``address0``, ``address1``
     - address bit 2 forced to 0 or 1 (on the register file, both the read
       and the write address, as one decoder line)
   * - ``cell0``, ``cell1``
     - bit 37 of word 90 stuck at 0 or 1
   * - ``rise``, ``fall``
     - bit 37 of word 90 cannot rise once at 0, or cannot fall once at 1
   * - ``coupling``
     - a rise of bit 37 in word 20 sets bit 37 of word 90 (idempotent
       coupling, aggressor below the victim)
   * - ``none``
     - no fault, the clean run

These commands ran:

.. code-block:: text

   make bist_faults
   make bist_faults_bad
   make bist_faults BIST_FAULTS_DIR=build/bist_faults_mutants/<copy>/run \
     BIST_FAULTS_RTL="$(cat build/bist_faults_mutants/<copy>/files.txt)"

``files.txt`` lists the copied RTL in the order of ``design.json``. Both
targets passed on the project's RTL:

.. code-block:: text

   case none.0.tag: expected done 3f fail 00, read done 3f fail 00, 2564 cycles in BIST, PASS
   case rdata0.1.tag: expected done 3f fail 02, read done 3f fail 02, 2564 cycles in BIST, PASS
   ...
   case coupling.4.high: expected done 3f fail 10, read done 3f fail 10, 2564 cycles in BIST, PASS
   bist_faults: all 23 cases gave the expected flags
   the fault runs rejected all 3 bad expectations

A case is named fault, engine and half (tag or sharer for engines 0 to 3,
low or high for engines 4 and 5). Fail bits are in hexadecimal, and done
read 3f in every case. The last three columns give the case's outcome on
the mutant copies that change only the engine the survivor names.

.. list-table::
   :header-rows: 1

   * - case
     - faulty macro
     - fail expected
     - fail read
     - result
     - mutant 0 in ``u_mbist_1``
     - mutant 93 in ``u_mbist_2``
     - mutant 97 in queue 0
   * - ``none.0.tag``
     - none
     - 00
     - 00
     - PASS
     - survived
     - survived
     - survived
   * - ``rdata0.1.tag``
     - bank 1 tag SRAM
     - 02
     - 02
     - PASS
     - caught
     - survived
     - survived
   * - ``rdata0.4.low``
     - queue 0 low register file
     - 10
     - 10
     - PASS
     - survived
     - survived
     - survived
   * - ``rdata1.2.sharer``
     - bank 2 sharer SRAM
     - 04
     - 04
     - PASS
     - survived
     - caught
     - survived
   * - ``rdata1.5.high``
     - queue 1 high register file
     - 20
     - 20
     - PASS
     - survived
     - survived
     - survived
   * - ``wdata0.0.tag``
     - bank 0 tag SRAM
     - 01
     - 01
     - PASS
     - survived
     - survived
     - survived
   * - ``wdata0.4.high``
     - queue 0 high register file
     - 10
     - 10
     - PASS
     - survived
     - survived
     - survived
   * - ``wdata1.3.sharer``
     - bank 3 sharer SRAM
     - 08
     - 08
     - PASS
     - survived
     - survived
     - survived
   * - ``wdata1.5.low``
     - queue 1 low register file
     - 20
     - 20
     - PASS
     - survived
     - survived
     - survived
   * - ``address0.1.sharer``
     - bank 1 sharer SRAM
     - 02
     - 02
     - PASS
     - caught
     - survived
     - survived
   * - ``address0.4.low``
     - queue 0 low register file
     - 10
     - 10
     - PASS
     - survived
     - survived
     - survived
   * - ``address1.2.tag``
     - bank 2 tag SRAM
     - 04
     - 04
     - PASS
     - survived
     - caught
     - survived
   * - ``address1.5.high``
     - queue 1 high register file
     - 20
     - 20
     - PASS
     - survived
     - survived
     - survived
   * - ``cell0.3.tag``
     - bank 3 tag SRAM
     - 08
     - 08
     - PASS
     - survived
     - survived
     - survived
   * - ``cell0.4.high``
     - queue 0 high register file
     - 10
     - 10
     - PASS
     - survived
     - survived
     - survived
   * - ``cell1.0.sharer``
     - bank 0 sharer SRAM
     - 01
     - 01
     - PASS
     - survived
     - survived
     - survived
   * - ``cell1.5.low``
     - queue 1 low register file
     - 20
     - 20
     - PASS
     - survived
     - survived
     - survived
   * - ``rise.1.tag``
     - bank 1 tag SRAM
     - 02
     - 02
     - PASS
     - caught
     - survived
     - survived
   * - ``rise.4.low``
     - queue 0 low register file
     - 10
     - 10
     - PASS
     - survived
     - survived
     - survived
   * - ``fall.2.sharer``
     - bank 2 sharer SRAM
     - 04
     - 04
     - PASS
     - survived
     - caught
     - survived
   * - ``fall.5.high``
     - queue 1 high register file
     - 20
     - 20
     - PASS
     - survived
     - survived
     - survived
   * - ``coupling.3.tag``
     - bank 3 tag SRAM
     - 08
     - 08
     - PASS
     - survived
     - survived
     - survived
   * - ``coupling.4.high``
     - queue 0 high register file
     - 10
     - 10
     - PASS
     - survived
     - survived
     - survived

Bad inputs
~~~~~~~~~~

``make bist_faults_bad`` runs three cases with a wrong expectation, given by
``+expect``, and requires each to fail with the bench's own line. All three
did, with exit code 1:

.. code-block:: text

   case rdata0.1.tag: expected done 3f fail 04, read done 3f fail 02, 2564 cycles in BIST, FAIL
   case wdata1.4.low: expected done 3f fail 00, read done 3f fail 10, 2564 cycles in BIST, FAIL
   case none.0.tag: expected done 3f fail 08, read done 3f fail 00, 2564 cycles in BIST, FAIL

A run that ends without a verdict also fails the target. With the time
limit cut to 0.2 s, every case reported ``FAIL, no verdict, exit code 124``.
A missing RTL file stops the target before any run.

Mutants
~~~~~~~

Each mutant was applied to a copy of the RTL in
``build/bist_faults_mutants``, never to ``rtl/``. The mutation of line 77
swaps the values that the ``if (!last_op)`` branches give ``step`` (lines 78
and 80), so ``step`` takes ``last_op`` as described above. Line 130 becomes
``check_valid <= expect_valid && start``, and line 48 becomes ``assign
has_write = 1'b1``. Each mutant has two copies. In the first the module line
is changed, so all six engines carry the mutant. In the second a renamed copy
of the mutated module is used by the named engine alone (``u_mbist_1`` or
``u_mbist_2`` in the directory, or the engine of a renamed victim queue used
by ``u_victim_queue_0`` only).

.. list-table::
   :header-rows: 1

   * - mutant
     - copy
     - cases failing (mutant caught)
     - cycles in ``BIST``
   * - 0, ``step`` at line 77
     - all engines
     - 22 of 22 fault cases, the clean run passes
     - 1540
   * - 0
     - ``u_mbist_1`` only
     - ``rdata0.1.tag``, ``address0.1.sharer``, ``rise.1.tag``
     - 2564
   * - 93, ``!start`` at line 130
     - all engines
     - 22 of 22 fault cases, the clean run passes
     - 2564
   * - 93
     - ``u_mbist_2`` only
     - ``rdata1.2.sharer``, ``address1.2.tag``, ``fall.2.sharer``
     - 2564
   * - 97, ``has_write`` at line 48
     - all engines
     - none
     - 2820
   * - 97
     - ``u_victim_queue_0`` only
     - none
     - 2564

Mutants 0 and 93 are caught by every fault in the engine they change. With
mutant 0 the engine never reads, and with mutant 93 it never compares, so
its fail bit stays 0 whatever the macro holds. The cases on other engines
pass on the instance copies, as they should.

Mutant 97 survives every case and is equivalent with a faulty macro too.
Every element but the last already writes, so the mutant changes the last
element alone, which becomes ⇑(r0,w0). Up to that element the engine runs
as before and the fail flag it carries into the element is the same. The
flag is sticky. In the last element each address is read before it is
written. A read that returns a nonzero word sets the flag before the added
write. A read that returns zero on a sound read path means the word holds 0,
and writing 0 into it changes no cell, so no transition or coupling fault
is excited. The added write can change a cell only when the read or write
path of the macro is itself faulty (stuck read data, stuck write data or a
stuck address bit), and elements 1 to 4 find each of these first, because
they write and read back both values at every address. Engine 4 ends after
1,409 cycles instead of 1,281, still before the SRAM engines, so the flags
are captured in the same cycle and ``BIST`` reads the same. The copy with all
engines mutated makes the SRAM engines 256 cycles longer (2,820 cycles in
``BIST`` against 2,564). The bench prints that figure without judging it, and
it does not belong to the survivor as drawn, which changes queue 0 only.

Not checked
~~~~~~~~~~~

- One data bit, one address bit and one cell per fault class. Faults in both
  macros of a pair, and double faults, were not run.
- A fault on the register file's write address alone was not run. The words
  it never writes stay unknown in the model, so the fail flag would read
  unknown rather than 1.
- Of the coupling faults, only the idempotent one with the aggressor below
  the victim was run. Inversion and state coupling and the other address
  order were not.
- The read data is forced one bit at a time on the model's output register,
  which the language standard does not allow. The simulator accepts it with
  a warning, and another simulator may refuse it.
- The length of the test is printed and not judged.
- The runs are on the RTL only. On the netlist the memory test's fail bit is
  still seen only in ``make bist_sim_bad``.
- Sign-off's mutants check cannot see these runs, so it will still report
  mutants 0, 93 and 97 as survivors.
