Runs
====

Figures are at the slow corner (1.08 V, 125 °C) in ``func`` with ideal clocks, 5% derate,
uncertainty and scan flip-flops, on placement-estimated parasitics. Area is the
utilization over the core less the keep-out.

=====================  ===========  ===========  ============  ==========  ========  =====  ===========
Run                    Stage        WNS (ns)     TNS (ns)      Hold (ns)   Overflow  DRC    Area
=====================  ===========  ===========  ============  ==========  ========  =====  ===========
`first_placement`_     placement    -9.765       -2,870.5      0.464       n/a       n/a    49.7%
=====================  ===========  ===========  ============  ==========  ========  =====  ===========

.. _first_placement: first_placement.rst
