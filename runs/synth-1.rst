synth-1: sizing the indirection table
======================================

The first synthesis of the complete RTL, with the planned 128 indirection-table entries, gave 75,203 cells
(9,554 um2) against a plan of about 44,000 after synthesis and 50,000 placed::

       75203 9.55E+03 cells
   Chip area for module '\adamite_fld': 9553.501260

Engine selection alone was about 20,000 cells at 128 entries and 41,000 at 256 in unit synthesis. Almost all of it is
the registered eligibility of each entry, a 64-to-1 selection of the over-threshold bits, about 100 cells per entry.
The two CRC trees add about 6,300 cells each, and the speed-oriented ABC mapping adds about 8,700 buffers.

``IT_ENTRIES`` is the size knob that the requirements name, with an accepted range of 64 to 256, and throughput does
not depend on it. We set it to 64, the value nearest 50,000 placed cells. Even there the block places at about 66,000
cells, so the plan's cell estimate is exceeded by about a third. The excess is in the hash trees, the window and the
buffers of the speed mapping, not in the indirection table. The bench was rerun at 64 entries and made independent of
the table size (it also passes at 96, 128 and 256 with the parameter changed in a scratch copy).

Not checked: the cell count after the clock tree and routing, which will add clock and hold buffers.
