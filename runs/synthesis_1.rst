First synthesis and the MAC_ROWS decision
=========================================

The first synthesis of every level at full size, at the slow corner against the 1.0 ns clock,
decided the sizing parameter ``MAC_ROWS``. The requirements ask for the value within 1 to 2
that brings the cell counts nearest the estimates (Requirements, section Size).

=================  ==========  ===================  ===================  ===========
Level              Estimate    ``MAC_ROWS`` = 2     ``MAC_ROWS`` = 1     Registers
=================  ==========  ===================  ===================  ===========
``avu_slice``      24,000      15,075 to 16,017     12,939 to 13,069     3,007
``avu_sched``      18,000      20,666 to 21,496     not affected         6,615 to 6,935
``avu`` (own)      11,000      13,702 to 14,199     not affected         3,820 to 3,925
=================  ==========  ===================  ===================  ===========

The ranges cover the synthesis runs of the unit RTL as it landed, with the project's script
(registers kept, scan-twin flops only) and with the quick scripts used while each unit was
written. The slice stays below its estimate with two MAC rows and falls further with one, so
``MAC_ROWS`` stays at 2, which is also the planned value and gives the full rate (8,192 cycles a
dense group). The scheduler is about 15% over its estimate, mostly in the two 16 x 64 mask
buffers and their clock gates, and the top about 25% over, of which the through-bus's 1,072
flops and their inverters make 2,144 cells.

With two MAC rows the slice's worst path was the multiplier behind the 27-way fan-out of the
value word (-29 ps before placement, +15 ps after placement and repair). The SLVT share was
11.8% in the slice, 3.0% in the scheduler and 1.5% in the top, against the limit of 25%.
