First synthesis and the fraction width
======================================

The full RTL was synthesized flat by the flow (``make synth``: slang front
end, ABC's area script, which maps for delay, no adder map, ``-noabc`` in
``synth``). The counts are the sign-off size check's on the synthesized
netlist (``signoff run signoff/garrya_hsu.toml --only size``).

================  ===============  ===========  ===========  =========
GAIN_FRAC_BITS    RTL              logic cells  all cells    registers
================  ===============  ===========  ===========  =========
10 (planned)      9af41a8          45,177       47,041       7,951
8                 5deeba4          38,053       39,709       7,656
================  ===============  ===========  ===========  =========

The count at 10 fraction bits lay 9,177 cells above the planned 36,000, and
the fraction width moves the lanes and the line prefetch most (about 3,500
cells from 10 to 8 bits in a unit synthesis). No accepted width reaches
36,000, so the smallest accepted width, 8, was set once, which comes nearest
at 38,053. The rest of the difference between the two rows is the RTL that
changed between the two commits (the APB unit). The size check passes at
either width (at most 108,000). Nothing was added or removed to reach a
size.

The sign-off size check reported::

    pass cells: 38053 cells (at most 1.08e+05), buffers and ties aside; 72000 planned
    figures: synth_cells=39709 logic_cells=38053 registers=7656
