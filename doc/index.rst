Combiner documents
==================

The documents of the reciprocity beam-selection combiner, in the order a new
colleague would read them.

=============================  ===============================================================
Document                       Contents
=============================  ===============================================================
`Specification`_               design and data flow, rates, buffers, arrival contract and
                               latency, scheduling, clocks, resets, recovery, I/O budgets
`Interface`_                   ports, LVDS frames, Ethernet requests and reports, SPI and
                               registers, outcomes where requests meet
`Word lengths and rounding`_   every integer width and rounding of the bit-exact model and RTL
`Internal interfaces`_         signals between the units, source tree, crossing cells
`Pins and banks`_              pin and bank plan
`Floorplan`_                   sites of the multipliers and block RAMs, placement picture
`Clock crossings`_             every crossing with its synchronizer and routed skew bound
`Design review`_               failing cases found in the plan, fixes and covering tests
`Known issues`_                missed targets, departures, assumptions and open tests
=============================  ===============================================================

.. _Specification: specification.rst
.. _Interface: interface.rst
.. _Word lengths and rounding: numerics.rst
.. _Internal interfaces: internal.rst
.. _Pins and banks: pins.rst
.. _Floorplan: floorplan.rst
.. _Clock crossings: crossings.rst
.. _Design review: design_review.rst
.. _Known issues: known_issues.rst
