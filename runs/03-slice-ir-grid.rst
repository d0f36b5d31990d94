Static drop of the slice's grid
===============================

The workload run failed in run 02, so the IR drop was measured with the
``test=random`` run for activity, in a scratch copy of the sign-off
configuration with only ``[power] workload`` changed (power and ir alone). On
the platform's grid (M5 and M6 straps 5.4 um apart) both rails missed the
slice's share of 0.6%::

    FAIL  ir           0 of 2 items passed, 669 s
            fail drop/VDD: 1.1511 % (at most 0.6), 8.06 mV at mask_bank[3].u_mask.u_macro (96.628, 25.584)
            fail drop/VSS: 1.1561 % (at most 0.6), 8.09 mV at mask_bank[1].u_mask.u_macro (123.412, 25.2)
    figures: power_mw=62.508

The slice draws about 62 mW on 0.011 mm2, most of it in the mask and head
macros, whose supply pins are M4 bars. An 8.36 um wide mask bank was crossed
by one or two VDD straps, so its current went up through a few V5 cuts of
11.8 ohms each. In the logic the worst cells sat between two straps 5.4 um
apart, where each rail reaches M5 through a stack of single cuts of about 46
ohms.

The grid now has M5 straps 2.16 um apart and M6 straps 2.7 um apart. Each mask
bank is crossed by four VDD straps, and each rail stack carries less than half
the current it did.

===============  ===========  ===========
Figure           5.4 um grid  New grid
===============  ===========  ===========
Drop, VDD        1.15%        0.28%
Drop, VSS        1.16%        0.28%
Power            62.5 mW      62.4 mW
Setup slack      +45 ps       +50 ps
Hold slack       +11 ps       +8 ps
Router violations  0          0
===============  ===========  ===========

Slack figures are sign-off's (``--only slack,electrical,clocks``). The
activity of ``test=random`` stands in for the workload here, and the macros'
power is the Liberty estimate plus the specification's figures, so both drops
are estimates.
