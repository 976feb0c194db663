..
   ============================================================================
   crossing.rst
   APB and core register crossing after the RTL freeze
   ============================================================================

================================
APB and Core Register Crossing
================================

Two faults in the crossing between ``vrs_core_regs`` and ``vrs_apb_regs``
were found after the RTL freeze at 2972d8c and changed at cb5e4c2. Both lie
in the top's own logic, and neither loses or reorders pixel data. The
partition is not touched: its synthesis reads only its own hierarchy since
fd631a8, and the rebuilt netlist is the same file as before (md5
c66c8e05). The top was laid out again from the changed RTL as run T19
(``closure.rst``, section 13).

1. Hold Limit After a Short Core Reset
======================================

The core's out-of-reset flag ``core_alive`` was low from the first ``clk``
edge in reset to the third edge after the release, 6 to 8 ``clk`` cycles
(6.7 to 8.9 ns) for a reset of 4 to 6 cycles, which is less than one
``pclk`` period. The APB side's two-flop synchronizer could miss the pulse.
The copy of ``CONTROL`` was then sent only on the rising edge of the
synchronized ``core_ready``, 31 to 33 ``clk`` cycles after ``quad_ready``
rose, while the core's limit had been reset to ``HOLD_DEPTH``. An APB reset
in that window cleared the pending send, and the edge detectors reset to
one, so no copy was sent at all.

The core now raises ``limit_wanted`` at every core reset and holds it until
it takes a copy, and the APB side sends ``CONTROL`` while it sees it. A
level cannot be missed, and the edge detectors are gone. After the copy the
request falls at the edge at which the acknowledge rises, four or more
``pclk`` cycles before the APB side can start another send, so the request
is never seen twice.

2. Core-Register Read at a Core Reset
=====================================

``read_ack_q`` and ``read_data_q`` in ``vrs_core_regs`` and
``core_ready_q`` in ``vrs_input_stage`` fall at the same ``clk`` edge of a
core reset, but ``read_ack`` and ``core_ready`` cross on two independent
bits of ``u_core_sync``. ``CORE_WAIT`` captured ``read_data`` once it saw
the acknowledge, although the reset might already have cleared it, and
``CORE_DRAIN`` decided ``apb_pslverr`` from ``core_ready`` in the cycle in
which the acknowledge fell. With ``core_ready``'s path longer than
``read_ack``'s, which the constraints allow up to one core period, the read
could end OKAY with a cleared word.

A core-register access now ends no sooner than its sixth wait state, and the
synchronized ``core_ready`` is checked at every edge up to its end. A core
reset asserted before the third ``pclk`` edge after the setup phase has
then always reached it, whenever the acknowledge falls. The three held
registers of the crossing (``read_data_q``, ``control_hold_q`` and
``read_select_q``) have no reset and load only when a request is taken, so
neither reset changes a value while the other side may be taking it. The
normal read keeps its six wait states.

3. Tests
========

The testbench gained two sequences (``doc/verification.rst``, section 4.1)
and the skew check ``make crossing-skew`` (section 4.2), each run on the RTL
before and after the change.

=================================  ====================  ================
Test                               Before (2972d8c)      After (cb5e4c2)
=================================  ====================  ================
short core reset, 20 phases        16 held instead of    limit 8 at 20
                                   8 at 7 phases         of 20
same, with an APB reset after      16 held at 6 phases,  limit 8 at 20
``quad_ready`` rises               still 16 after the    of 20
                                   APB reset at those 6
read at a core reset, 800 points,  0 wrong               0 wrong
no skew (sign-off bench)
``core_ready`` late by 300 ps      8 wrong               0 wrong
``core_ready`` late by 600 ps      11 wrong              0 wrong
``core_ready`` late by 900 ps      18 wrong              0 wrong
``core_ready`` late by 1,100 ps    23 wrong              0 wrong
``read_ack`` late, 0 to 1,100 ps   0 wrong               0 wrong
sign-off bench                     core_reset fails      12 of 12 pass
=================================  ====================  ================

Every wrong read before the change ended OKAY with ``apb_prdata`` zero.
``quad_ready`` rose 136 cycles after the release at every phase. The first
skew wrapper forced
the synchronizer's first stage and, because Verilator shows a forced value
one edge late, it had three stages. On the changed RTL it then failed two
reads at 600 ps, captured one edge late after the core had answered the
still-pending request again with its cleared count. The committed wrapper
forces the second stage and keeps the synchronizer's two edges; a real
two-flop synchronizer captures the acknowledge at the third edge after
the setup phase, because the core raises it within 6 ns of the request.

After the change the top's function runs (``make test-vrs_resolver``) gave
29 of 30 and 20 of 20 mutants caught, with survivor 7 as before, and 98.2%
of lines and 97.9% of branches covered. The path of an acknowledge left
high by an APB reset (``CORE_OPEN``) is not reached by the bench.

4. Not Checked
==============

- A ``pclk`` much slower than rated. The hold limit copy reaches the core
  within about ten ``pclk`` cycles (100 ns) of a short reset's assertion, and
  ``quad_ready`` rises 136 ``clk`` cycles (151 ns) after the release.
- Metastable resolution of one synchronizer bit at a later edge, other than
  through the skews above.
- The gate-level netlist under the skew wrapper, which only runs on RTL.
