Placement of the narrow outline
===============================

The narrow outline keeps the base height and takes 646 um off the east edge,
the strip that brings utilization to 55%. The same netlist as
``place-pipelined`` was placed with ``OUTLINE=narrow``. The jitter-buffer
block and the east band move west with the edge; the west band and the clock
root stay.

.. code-block:: text

   worst slack max 0.033
   tns max 0.000
   worst slack min -0.409
   ok   utilization 0.540 against 0.55 +- 0.02 (narrow)
   ok   north and south pins beyond x 2477.2 um: 0 []
   ok   west, north and south pins moved: 0 of 223 []
   ok   east pins not moved with the edge by 646.08 um, same layer and height: 0 of 84 []

The pin comparison reads both placed databases. Every west, north and south
pin has the same shape, place and layer in both, and every east pin has moved
by exactly the width of the strip, on the same layer and at the same height.
Utilization is 54.0% after placement, because the outline was sized with 12%
allowed for the clock tree and repair that are still to come.

Not run for this outline: clock tree, routing and sign-off.
