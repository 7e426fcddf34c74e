Worst paths and margins by class
================================

The routed block ``dia`` was timed in the project's own session,
``make paths_report``, at commit 29259f7 of the repository. The layout
scripts are unchanged since commit 5a88ffb and the RTL since 6c772a2. This
is not the sign-off run. Each mode (``func_on``, ``func_off``, ``shift``)
was timed for setup at SS and for hold at FF, one corner and one mode a
session, on the routed DEF with the corner's parasitics extracted by the
router from the kit's single set of RC rules. The constraints are the
modes' own, with their 5% on-chip derate (10% on the SRAM and register file
views), 33 ps setup and 8 ps hold uncertainty, and propagated clocks. The
SRAM and register file views are typical only, so every path that touches a
macro is an estimate at both corners.

Classes
-------

Each endpoint's worst path is classed by its start and end point names and
by the cells it passes, for example a macro's read data pin as start
(``SRAM read to compare``) or a ``u_clamp`` output on the way out of a bank
(``region outputs through clamps``). Paths between units that have no name
of their own are classed by their units, such as ``bank queue to tracker``.
The tables below count classes among the 20 worst endpoints. The margin of
a class is its worst path over all endpoints, searched again from each group
of launch points (macros, ports and each unit's flops). This keeps a class
from hiding behind another one at the same endpoint, as the SRAM read does
behind the bank flops at the write data pins.

The 20 worst endpoints
----------------------

Typical slack is the median of the class among the 20.

.. list-table:: ``func_on``, setup at SS (worst 85.2 ps)
   :header-rows: 1

   * - class
     - count
     - worst (ps)
     - typical (ps)
   * - ingress port to hash
     - 15
     - 85.2
     - 120.0
   * - egress ready input
     - 3
     - 122.5
     - 125.0
   * - count filter internal
     - 1
     - 130.7
     - 130.7
   * - SRAM read to compare
     - 1
     - 131.7
     - 131.7

.. list-table:: ``func_on``, hold at FF (worst 12.6 ps)
   :header-rows: 1

   * - class
     - count
     - worst (ps)
     - typical (ps)
   * - scan shift (SI pins)
     - 19
     - 12.6
     - 15.0
   * - ingress port to hash
     - 1
     - 14.0
     - 14.0

.. list-table:: ``func_off``, setup at SS (worst 85.2 ps)
   :header-rows: 1

   * - class
     - count
     - worst (ps)
     - typical (ps)
   * - ingress port to hash
     - 15
     - 85.2
     - 120.0
   * - egress ready input
     - 3
     - 122.5
     - 125.0
   * - count filter internal
     - 2
     - 124.7
     - 127.7

.. list-table:: ``func_off``, hold at FF (worst 12.6 ps)
   :header-rows: 1

   * - class
     - count
     - worst (ps)
     - typical (ps)
   * - scan shift (SI pins)
     - 19
     - 12.6
     - 15.0
   * - ingress port to hash
     - 1
     - 14.0
     - 14.0

.. list-table:: ``shift``, setup at SS (worst 722.0 ps)
   :header-rows: 1

   * - class
     - count
     - worst (ps)
     - typical (ps)
   * - reset tree (``rst_n`` recovery)
     - 2
     - 722.0
     - 722.0
   * - crossing clk to apb_pclk
     - 12
     - 870.3
     - 904.6
   * - crossing apb_pclk to clk
     - 5
     - 874.6
     - 883.6
   * - sleep handshake port
     - 1
     - 888.4
     - 888.4

.. list-table:: ``shift``, hold at FF (worst 12.6 ps)
   :header-rows: 1

   * - class
     - count
     - worst (ps)
     - typical (ps)
   * - scan shift (SI pins)
     - 19
     - 12.6
     - 15.0
   * - ingress port to hash
     - 1
     - 14.0
     - 14.0

The two functional modes differ only in the clamp state and come out
alike. The SI hold checks appear in every mode. The kit's scan flops give
them a condition on SE, which the timer does not apply under case analysis,
so the chains are checked in the functional modes too. In ``shift`` the 10 ns period leaves the scan paths
over 9 ns of setup, and the worst setup paths are the ones bounded by one
functional period (the reset, the crossings and the sleep handshake).

The worst setup path of the block starts at an invalidation input and runs
through the ingress hash into the head register. Note that a hold buffer
sits on the port and costs 31.2 ps of it:

.. code-block:: text

   Startpoint: inv_data[56] (input port clocked by clk)
   Endpoint: u_ingress.inv_head_q[3]$_DFFE_PP_
                         445.0  691.6 v input external delay
        1    0.8   15.3    1.5  693.2 v inv_data[56] (in)
        1    0.9   12.3   31.2  724.4 v hold12195/Y (BUFx2_ASAP7_75t_R)
        5   13.6   34.0   46.8  771.1 v input9141/Y (BUFx8_ASAP7_75t_R)
                               1177.0   data arrival time
                               1262.2   data required time
                                 85.2   slack (MET)

The worst hold path is a scan link from ``u_count_filter_0.select_high_q[4]``
to the SI pin of ``u_ingress.fill_spare_q[23]``, a direct wire with no
buffer, whose capture clock arrives 15.2 ps after the launch clock.

Margins by class
----------------

Worst slack over the three modes. A dash means the class has no hold check
(false paths for hold in the constraints).

.. list-table::
   :header-rows: 1
   :widths: 24 9 9 58

   * - class
     - setup SS (ps)
     - hold FF (ps)
     - next step if it runs short
   * - ingress port to hash
     - 85.2
     - 14.0
     - retime the bank and set hash behind the skid buffers, which also
       frees the port of the hold buffers that now sit on its setup path
   * - egress ready input
     - 122.5
     - 41.0
     - register ``eg_ready`` once before it fans out to the sequencer, the
       counters and the filters
   * - egress output port
     - 133.7
     - 67.7
     - place the output slot flops at the east pins and upsize their
       output buffers
   * - count filter internal
     - 124.7
     - 46.2
     - duplicate the select registers per counter group and upsize the
       counter adders
   * - SRAM read to compare
     - 131.7
     - 160.7
     - move the compare and write-back logic next to the macro pins, then
       useful skew (an earlier SRAM clock)
   * - bank to SRAM inputs
     - 178.2
     - 17.9
     - a wider hold repair margin on the macro input pins alone
   * - memory test to SRAM inputs
     - 185.5
     - 21.3
     - as above, on the test engine's address mux
   * - tracker merge
     - 164.8
     - 43.8
     - split the 24-entry mask merge over two levels of the result bus,
       upsizing the bus drivers first
   * - tracker release
     - 140.7
     - 38.4
     - register the completion flags, so that ``full`` and the credits
       start from a flop
   * - tracker allocation
     - 183.9
     - 53.1
     - upsize, then split, the buffers of the head fields into the 24
       entries
   * - bank queue to bank (request issue)
     - 152.5
     - 66.1
     - move the queue's read slot select next to the region's south edge,
       or issue from a register one level closer to the bank
   * - ingress split to bank queues
     - 202.8
     - 63.1
     - place the room flags of the queues nearer the ingress
   * - region outputs through clamps
     - 312.1
     - 29.0
     - keep the clamp band narrow and the always-on result registers
       beside it (the clamps are dont-touch, so only placement is free)
   * - bank queue and victim queue to register file inputs
     - 261.9
     - 21.2
     - hold buffers at the register file data pins with a wider margin
   * - reset synchronizer release
     - 139.3
     - 21.5
     - a copy of the last stage near the pins, since it gates
       ``fill_ready`` and ``eg_valid`` on their way out
   * - reset tree (``rst_n`` recovery)
     - 722.0
     - \-
     - buffer tree from the pin to the synchronizers' clear pins
   * - crossings clk and apb_pclk
     - 870.3
     - \-
     - none needed within the one-period bound
   * - synchronizers
     - 912.4
     - 32.9
     - none needed
   * - scan shift
     - 630.9
     - 12.6
     - reorder the chains so that a link stays on one clock leaf, or raise
       the hold repair margin above 15 ps for the SI pins alone
   * - APB registers and ports
     - 253.4
     - 16.1
     - hold buffers on the APB inputs with a wider margin (the setup slack
       is large)

The other 55 of the 78 classes have at least 155.1 ps of setup slack and
26.4 ps of hold slack. The full table is in build/paths/paths_report.rpt.

Hold repair buffers
-------------------

Hold repair named its cells ``hold<N>``. The DEF holds 873 of them (709
BUFx2_ASAP7_75t_R and 164 BUFx4_ASAP7_75t_R), far fewer than the design
estimate of about 3,500 in the Trondheim-DIA design plan, section Cell
count and growth. Each
buffer was matched to the worst hold path through it in any mode.

.. list-table::
   :header-rows: 1

   * - hold path through the buffer
     - buffers
     - worst hold slack (ps)
   * - scan shift (65 of them on the scan ports, timed in ``shift`` only)
     - 558
     - 15.5
   * - ingress port to hash
     - 224
     - 14.0
   * - bank to SRAM inputs
     - 32
     - 22.1
   * - bank queue to register file inputs
     - 30
     - 29.1
   * - victim queue to register file inputs
     - 14
     - 32.4
   * - memory test to SRAM inputs
     - 10
     - 24.7
   * - APB port and registers
     - 5
     - 20.5

By place, 89 buffers are in the region's fence on ``VDD_DIR`` and 784 on the
always-on rows. The bank queue bands hold 263 (FIFO0 58, FIFO1 63, FIFO2 74,
FIFO3 68), the west always-on column 164 (131 of them on ``u_ingress``
inputs, beside the ``fill_*`` and ``inv_*`` pins), the east column 15, and
the rows south of the bank queues 342. By the unit they drive, the bank
queues take 265, ``u_ingress`` 240, ``u_tracker`` 89, the count filters 79,
``u_victim_queue_1`` 58, the region (banks 55, region glue 32, memory test
3), ``u_apb`` 24, and 28 others.

Within 20 um of a macro outline lie 89 buffers beside the tag SRAM of bank 0
(53 of them on ``u_ingress`` inputs), between 17 and 33 beside
each of the other seven SRAMs, and 111 beside the four register files
(47 beside ``u_victim_queue_1.u_rf_low``).

On macro pins:

- 42 buffers protect bank SRAM inputs, all inside the fence, with 27 on
  ``addr_in``, 6 on ``ce_in`` and 9 on ``wd_in``. Bank 2's tag SRAM takes 10,
  bank 0's 9. None is on ``we_in`` and none on the read data.
- 44 buffers protect the write data of ``u_victim_queue_1``'s register
  files (21 on ``u_rf_high``, 23 on ``u_rf_low``). ``u_victim_queue_0``'s
  register files have none, and no register file address or enable pin has
  one.
- No buffer lies on a hold path through ``u_clamp.*``, and none drives or is
  driven by a clamp cell. The clamp class holds 29.0 ps of hold slack
  without them.

The plan had expected about 1,400 SRAM inputs to need some 50 ps of hold
each. On this layout 86 macro inputs carry hold buffers, and the others meet
the macros' 50 ps hold without them.

Comparison with sign-off
------------------------

Sign-off's last whole run on the same layout gave +90.6 ps of setup slack
(``func_on`` SS) and +13.0 ps of hold slack (FF). ``make paths_report`` at
29259f7 reads 5.4 ps less setup and 0.4 ps less hold, both within 10 ps.
The ``func_on`` sessions were repeated with the project's OpenROAD
extraction of the same DEF (the clock check's parasitics, equal to
sign-off's own file after its date line) in place of the router's. These
sessions ran the same script with ``PATHS_SPEF`` set to those files and
wrote to build/paths/openroad_rc.

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup ``func_on`` SS (ps)
     - hold FF (ps)
     - net capacitance (pF)
   * - the router's extraction (this run)
     - 85.2
     - 12.6
     - 146.2
   * - OpenROAD's extraction
     - 90.8
     - 13.0
     - 134.8
   * - sign-off
     - 90.6
     - 13.0
     -

The router's extraction gives 8.5% more net capacitance. On the worst path
that adds 6.3 ps between the port and the head register and takes 0.5 ps
off the capture clock, while the mean arrival that the port budget refers
to falls on another flop, 1.2 ps earlier. With OpenROAD's parasitics the
session is within 0.4 ps of sign-off.

Sign-off also reports 761.0 ps of setup slack in ``shift`` at SS. This
session finds 722.0 ps there (731.2 ps with OpenROAD's parasitics), on the
``rst_n`` recovery check into ``u_rst_sync``. The path behind sign-off's
figure was not identified, so that difference of 30 to 39 ps is
unexplained.

Running it
----------

``make paths_report`` writes one table and report a session into
build/paths (``<mode>.<corner>.tsv``, ``.rpt`` and ``.margins.tsv``, and
at FF ``<mode>.fast.hold_buffers.tsv``), the buffers' places in
``hold_buffers.tsv``, and the summary in ``paths_report.rpt``. The nine
sessions (two extractions, six timing sessions and the buffer survey) take
about 45 s. ``make paths_report_bad`` gives it a missing DEF
and passes only when it stops:

.. code-block:: text

   FAIL paths: cannot read tests/cases/missing.def
   the path report refused a missing DEF

Run outside ``make paths_report_bad``, the script also stopped on a
missing SPEF, a truncated SPEF (STA-1670), a missing SDC, an SDC that does
not parse (STA-0341), an SDC without clocks and one whose only clock is
virtual (no constrained path).

Not checked
-----------

- The macro timing is from typical views with a 10% derate, so the SRAM
  and register file classes are estimates at SS and FF.
- Min and max RC are the same rules here, so the FF hold figures carry no
  low-capacitance spread.
- A class's margin is the worst path from each launch group to each
  endpoint. A class that shares both its launch group and its endpoints
  with a worse class can still be hidden.
- Hold buffers are matched to the worst path through them at FF. A buffer
  that serves several paths is counted once, under the worst.
- The sign-off ``shift`` setup figure (above) was not traced.

Release 1.1
-----------

``make paths_report`` ran again on the gated layout of commit 635ecdb
(DEF SHA-256 45dff58d...922f7), with the same sessions and classes as
above. The worst class is still the ingress ports into the hash (70.7 ps
of setup at SS, against 85.2 ps on release 1.0), and hold at FF is set by
scan shift paths (15.6 ps, after the final hold repair). The own sessions
read about 10 ps below sign-off's setup slack of +80.5 ps for the same
layout (record "Sign-off of release 1.1"). No class of its own was made for
the clock gates' enable pins, so their gating checks fall in the classes of
the units that drive them. The 20 worst endpoints and the margins of the
classes within 250 ps:

.. code-block:: text

   func_on, setup at SS: 35581 endpoints, worst 70.7 ps
   class                    count  worst_ps  typical_ps
   ingress port to hash        16      70.7        98.9
   count filter internal        3     119.4       120.3
   ingress to victim queue      1     122.2       122.2
   
   func_on, hold at FF: 35516 endpoints, worst 15.6 ps
   class       count  worst_ps  typical_ps
   scan shift     19      15.6        16.0
   APB port        1      16.1        16.1
   
   func_off, setup at SS: 35559 endpoints, worst 70.7 ps
   class                  count  worst_ps  typical_ps
   ingress port to hash      15      70.7        97.4
   count filter internal      5     112.0       115.0
   
   func_off, hold at FF: 35498 endpoints, worst 15.6 ps
   class       count  worst_ps  typical_ps
   scan shift     19      15.6        16.0
   APB port        1      16.1        16.1
   
   shift, setup at SS: 35582 endpoints, worst 878.2 ps
   class                     count  worst_ps  typical_ps
   crossing clk to apb_pclk     17     878.2       903.9
   sleep handshake port          1     891.0       891.0
   crossing apb_pclk to clk      2     905.4       905.7
   
   shift, hold at FF: 35570 endpoints, worst 15.6 ps
   class       count  worst_ps  typical_ps
   scan shift     19      15.6        16.0

   Class margins: worst setup at SS and worst hold at FF over the modes
   class                                          setup_ss        hold_ff
   ingress port to hash                       70.7 func_on   22.4 func_on
   count filter internal                    112.0 func_off   45.8 func_on
   ingress to victim queue                   122.2 func_on  127.2 func_on
   ingress split to bank queues              123.5 func_on   72.6 func_on
   egress ready input                        124.5 func_on   26.6 func_on
   bank queue to bank                        139.2 func_on   62.1 func_on
   reset synchronizer release                139.4 func_on   21.3 func_on
   egress output port                        146.2 func_on   41.6 func_on
   bank internal                             158.9 func_on   34.2 func_on
   bank queue to victim queue                162.3 func_on   26.9 func_on
   tracker merge                             164.8 func_on   42.8 func_on
   tracker release                           172.9 func_on   40.6 func_on
   bank queue internal                       173.5 func_on   28.8 func_on
   bank queue to ingress                     181.0 func_on  109.6 func_on
   ingress bypass into bank                  186.9 func_on   55.0 func_on
   bank queue to tracker                     192.6 func_on   76.3 func_on
   tracker allocation                        195.8 func_on   44.0 func_on
   ingress internal                          198.8 func_on   28.7 func_on
   bank queue to power sequencer             202.2 func_on   90.6 func_on
   SRAM read to compare                      207.5 func_on  170.0 func_on
   memory test to SRAM inputs                209.8 func_on   23.9 func_on
   memory test to register file inputs       212.6 func_on   33.9 func_on
   power sequencer to tracker                219.5 func_on  141.0 func_on
   power sequencer to victim queue           220.0 func_on   78.3 func_on
   APB internal                              221.1 func_on   24.4 func_on
   victim queue to tracker                   224.3 func_on  135.9 func_on
   bank queue to register file inputs        224.4 func_on   29.0 func_on
   victim queue internal                     224.7 func_on   24.4 func_on
   tracker to register file inputs           230.5 func_on  133.0 func_on
   power sequencer to SRAM inputs            230.8 func_on   76.1 func_on
   egress to tracker                         232.2 func_on  102.9 func_on
   egress to victim queue                    232.6 func_on   88.4 func_on
   egress to count filter                    241.3 func_on   99.6 func_on
   bank queue to APB                        248.9 func_off  57.2 func_off
