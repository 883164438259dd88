.. ===========================================================================
.. integration.rst   Integration notes for the chip's top level
.. ===========================================================================

=============================
Batten-SQM integration notes
=============================

1. Block
========

Batten-SQM is delivered as one flat hard macro, ``batten_sqm``, for the
IHP SG13G2 process. The monitor receiver instantiates it twice, once for
each antenna. Each copy abuts its front-end block on its west edge and is
reached by the host link across the die through its north-edge packet
port. The block's function, ports and registers are specified in
doc/specification.rst and doc/interface.rst.

2. Hand-off views
=================

``make handoff`` builds the views of the following table into
``build/handoff/`` from the routed layout.

=================  ==========================================================
View               Content
=================  ==========================================================
GDS                The block with its standard cells and SRAM macros merged
LEF                Abstract with pins, obstructions on Metal1 to Metal5 and
                   TopMetal1, and the supply straps as pins
Liberty            Timing views for the slow, typical and fast corners, each
                   written in a session with only that corner loaded
Netlist            The final Verilog netlist, with scan chains stitched
SPEF               Parasitics for each corner
SDC                The function-mode and shift-mode constraints
=================  ==========================================================

3. Physical
===========

The block occupies the die given in runs/README.rst for the run named in
the README. Signals use Metal1 to Metal5. The supply pins are the vertical
TopMetal1 straps of ``VDD`` and ``VSS``, which the chip's grid must feed
from TopMetal2. The block draws nothing on TopMetal2, which belongs to
the chip, and the chip must not route over the block on Metal5 or below.

The static drop inside the block, fed at its TopMetal1 pins, is budgeted
at 3% of the supply on each rail. The drop in the chip's grid down to
those pins adds to it, so the chip-level limit must be shared out between
the two levels.

4. Clocks and resets
====================

``core_clk`` must run at 120 MHz and ``fabric_clk`` at 100 MHz. The two
are asynchronous, and the block synchronizes every crossing itself. In
scan shift both run at 25 MHz from the tester and are timed together.

Each reset must be held for at least 16 cycles of both clocks. Either
reset may be asserted alone, and the outcome is given in doc/interface.rst,
section 8.

5. Port timing
==============

The port budgets of the following table are met by the block, counted
from the mean arrival of the clock at the block's registers.

==================  ========  ==========================================
Ports               Clock     Budget
==================  ========  ==========================================
``smp_*``           core      input arrives up to 3.3 ns after the edge
``s_axis_*``        fabric    input arrives up to 5.0 ns after the edge
``m_axis_*``        fabric    output needed 5.0 ns before the edge, 50 fF
others              any       driver sg13g2_buf_4, 20 fF
==================  ========  ==========================================

``test_mode`` and ``scan_en`` are static in function mode and must be held
at 0 there. The scan chains run from ``scan_in[k]`` to ``scan_out[k]``.
