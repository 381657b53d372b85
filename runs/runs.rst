=========
Run Table
=========

Each run below decided something about the base or the final revision. Figures are at the SS corner with the
functional constraints unless a column says otherwise, slack in ps, area in um2 of standard cells
and macros, and cells without taps and fill. A dash marks a figure that the run did not produce.
Runs S1 to S4 and P1 to P3 ran before the commits that hold their scripts were made, on the same
scripts; R1 ran on commit 1ec3505, R2 on commit 8bdd9c8, R3 on commit 8c735fc, R4 on commit 0d90483,
R5 on the layout of commit ed9bd2f, R6 on commit fce4d9b, R7 on R6's layouts with the limits of
commit 35c70d0, R8 on commit 4c77b6f, R9 on commit d828bd7, and R10 on R9's routed base with the ECO
stage of its record. The Slots column names the revision of the final's rows.

=====  ===================  =========  =====  =====  ======  ========  =====  =======  ======  ============================
Run    Stage reached        Slots      WNS    TNS    Hold    Overflow  DRC    Area     Cells   Record
=====  ===================  =========  =====  =====  ======  ========  =====  =======  ======  ============================
S1     synthesis            8          --     --     --      --        --     7,078    27,587  `sizing <sizing.rst>`_
S2     synthesis            16         +4     0      --      --        --     7,915    32,728  `sizing <sizing.rst>`_
S3     synthesis            24         --     --     --      --        --     8,751    37,739  `sizing <sizing.rst>`_
S4     synthesis            32         --     --     --      --        --     9,587    43,420  `sizing <sizing.rst>`_
P1     placement            16         +88    0      -9.8    --        --     8,914    35,830  `sizing <sizing.rst>`_
P2     placement            24         +84    0      -9.8    0         --     9,890    41,345  `sizing <sizing.rst>`_
P3     placement            32         --     --     --      --        --     10,914   47,980  `sizing <sizing.rst>`_
R1     sign-off, routed     24         +70    0      +5.7    0         995    10,639   50,711  `first sign-off <r1.rst>`_
R2     sign-off, routed     24         +77    0      +5.1    0         0      10,710   51,581  `widened grid <r2.rst>`_
R3     sign-off, routed     24         +78    0      +4.8    0         0      10,691   51,077  `ECO stage <r3.rst>`_
R4     sign-off, routed     24         +91    0      +6.6    0         0      10,672   50,533  `both levels <r4.rst>`_
R4     sign-off, routed     24, final  +67    0      +4.5    0         0      11,621   56,496  `both levels <r4.rst>`_
R5     IR study, routed     24         --     --     --      0         --     --       50,545  `IR drop <r5.rst>`_
R6     sign-off, routed     24         +88    0      +4.8    0         0      10,676   51,037  `new grid, v1.0 <r6.rst>`_
R6     sign-off, routed     24, final  +77    0      +4.4    0         0      11,643   56,734  `new grid, v1.0 <r6.rst>`_
R7     power and IR only    24         --     --     --      --        --     --       51,037  `1.5 mW a macro <r7.rst>`_
R7     power and IR only    24, final  --     --     --      --        --     --       56,734  `1.5 mW a macro <r7.rst>`_
R8     sign-off, routed     24         +88    0      +4.8    0         0      10,676   51,037  `SIGNOFF PASS <r8.rst>`_
R8     sign-off, routed     24, final  +77    0      +4.4    0         0      11,643   56,734  `SIGNOFF PASS <r8.rst>`_
R9     sign-off, routed     24         +75    0      +3.9    0         0      10,759   51,356  `spare cells <r9.rst>`_
R9     sign-off, routed     24, final  +79    0      +7.7    0         0      11,807   57,949  `spare cells <r9.rst>`_
R10    metal-only ECO       24         +75    0      +3.9    0         0      10,759   51,356  `ECO rehearsal <r10.rst>`_
=====  ===================  =========  =====  =====  ======  ========  =====  =======  ======  ============================

Notes on the columns:

- S2's slack is the synthesis estimate of the layout. P1 to P3 are placed with ideal clocks, and
  their hold figure is before hold repair. R1's figures are sign-off's, on extracted parasitics, with
  hold at the FF corner.
- P2's overflow comes from a global route of the placed layout outside the flow, which left no edge
  over its real capacity.
- R1's DRC count is sign-off's, in two rules of the power grid's vias and straps, which R2's grid
  removed.
