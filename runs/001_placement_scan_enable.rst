.. ===========================================================================
.. 001_placement_scan_enable.rst   Scan enable budget at first placement
.. ===========================================================================

====================================
Run 001: scan enable at placement
====================================

1. Result
=========

The first placement of the full RTL failed core_clk by 0.984 ns, with a
total negative slack of -46.7 ns over 229 endpoints. Every failing path
started at ``scan_en``, which then carried the 5-ns budget of the test port
and ran through its buffer tree to about 6,000 scan-enable pins.

2. Cause and fix
================

The scan enable settles a whole tester cycle before capture, and both
sign-off modes hold it constant by case analysis, so none of these paths
exists in either mode. Its budget in ``constraints/ports.sdc`` was set to
0 ns, which still times the net from the clock edge so that the layout
builds and repairs its buffer tree, but no longer asks the tree to be
fast.

3. Figures
==========

Slack at the slow corner after placement is given in the following table.

==========================  ==============  ============  ================
Run                         core_clk WNS    core_clk TNS  fabric_clk WNS
==========================  ==============  ============  ================
``scan_en`` at 5 ns         -0.984 ns       -46.7 ns      +1.815 ns
``scan_en`` at 0 ns         +0.333 ns       0             +1.907 ns
latest RTL, 0 ns            +0.470 ns       0             +1.297 ns
==========================  ==============  ============  ================

4. Not checked
==============

The slack above is from placement estimates with ideal clocks. Hold was not
judged until the clock tree was built.
