=========
Run Table
=========

Each run below decided something about the base or the final revision. Figures are at the SS corner with the
functional constraints unless a column says otherwise, slack in ps, area in um2 of standard cells
and macros, and cells without taps and fill. A dash marks a figure that the run did not produce.
Runs S1 to S4 and P1 to P3 ran before the commits that hold their scripts were made, on the same
scripts; R1 ran on commit 1ec3505, R2 on commit 8bdd9c8, R3 on commit 8c735fc, R4 on commit 0d90483,
R5 on the layout of commit ed9bd2f, R6 on commit fce4d9b, R7 on R6's layouts with the limits of
commit 35c70d0, R8 on commit 4c77b6f, R9 on commit d828bd7, R10 on R9's routed base with the ECO
stage of its record, T1 to T19 on commit 71eb1b0, R11 on commit 05184c4, R12 on R11's layouts at
commit 4c5697a, R13 on commit c80b7ab, the release commit of 2.0, R14 on the same commit, R15 on
commit 9911d6c, R16 on commit 7a4fed9, R17 on commit 4817c7a, the release commit of 2.0.1, and R18
on R16's layouts at that commit. R13's build folder was lost with its machine before its DRC draws
ended, so it has no rows and R14 repeated it. R15 was stopped after its electrical check failed, and
its figures were not read. The Slots column names the revision of the final's rows.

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
R11    sign-off, routed     20         +74    0      +5.8    0         0      10,224   48,451  `derivative <r11.rst>`_
R11    sign-off, routed     20, final  +79    0      +4.9    0         0      11,388   55,630  `derivative <r11.rst>`_
R12    metal-only ECO       20         +74    0      +5.8    0         0      10,224   48,451  `ECO on both levels <r12.rst>`_
R12    metal-only ECO       20, final  +79    0      +4.9    0         0      11,388   55,630  `ECO on both levels <r12.rst>`_
R14    release 2.0          20         +74    0      +5.8    0         0      10,224   48,451  `release 2.0 <release-2.0.rst>`_
R14    release 2.0          20, final  +79    0      +4.9    0         0      11,388   55,630  `release 2.0 <release-2.0.rst>`_
R15    sign-off, stopped    20         --     --     --      --        --     --       --      `release 2.0.1 <release-2.0.1.rst>`_
R15    sign-off, stopped    20, final  --     --     --      --        --     --       --      `release 2.0.1 <release-2.0.1.rst>`_
R16    release 2.0.1        20         +96    0      +5.9    0         0      10,266   48,567  `release 2.0.1 <release-2.0.1.rst>`_
R16    release 2.0.1        20, final  +74    0      +7.1    0         0      11,339   55,388  `release 2.0.1 <release-2.0.1.rst>`_
R17    release 2.0.1        20         +96    0      +5.9    0         0      10,266   48,567  `release 2.0.1 <release-2.0.1.rst>`_
R17    release 2.0.1        20, final  +74    0      +7.1    0         0      11,339   55,388  `release 2.0.1 <release-2.0.1.rst>`_
R18    metal-only ECO       20         +96    0      +5.9    0         0      10,266   48,567  `ECO on 2.0.1 <r18.rst>`_
R18    metal-only ECO       20, final  +54    0      +7.1    0         0      11,339   55,388  `ECO on 2.0.1 <r18.rst>`_
T1     trial, 440 rows      19         +72    0      +5.4    0         0      9,394    47,097  `sizing <sizing.rst>`_
T2     trial, 440 rows      20         +71    0      +6.7    0         0      9,498    47,410  `sizing <sizing.rst>`_
T3     trial, 442 rows      20         +88    0      +6.0    0         0      9,502    47,882  `sizing <sizing.rst>`_
T4     trial, 443 rows      20         +70    0      +5.0    0         0      9,491    47,701  `sizing <sizing.rst>`_
T5     trial, 444 rows      20         +76    0      +6.4    0         0      9,494    47,588  `sizing <sizing.rst>`_
T6     trial, 445 rows      20         +75    0      +7.2    0         0      9,493    47,706  `sizing <sizing.rst>`_
T7     trial, 446 rows      20         +69    0      +5.9    0         0      9,495    47,221  `sizing <sizing.rst>`_
T8     trial, 440 rows      21         +80    0      +5.4    0         0      9,563    48,289  `sizing <sizing.rst>`_
T9     trial, 442 rows      21         +80    0      +4.5    0         0      9,605    48,397  `sizing <sizing.rst>`_
T10    trial, 443 rows      21         +77    0      +5.9    0         0      9,617    48,073  `sizing <sizing.rst>`_
T11    trial, 444 rows      21         +77    0      +6.5    0         0      9,601    48,407  `sizing <sizing.rst>`_
T12    trial, 445 rows      21         +87    0      +7.8    0         0      9,609    48,822  `sizing <sizing.rst>`_
T13    trial, 446 rows      21         +86    0      +5.7    0         0      9,614    48,455  `sizing <sizing.rst>`_
T14    trial, 440 rows      19, final  +56    0      +3.8    0         0      10,377   53,568  `sizing <sizing.rst>`_
T15    trial, 440 rows      20, final  +66    0      +4.1    0         0      10,450   54,530  `sizing <sizing.rst>`_
T16    trial, 443 rows      20, final  +72    0      +6.2    0         0      10,467   54,775  `sizing <sizing.rst>`_
T17    trial, 444 rows      20, final  +70    0      +5.4    0         0      10,460   53,894  `sizing <sizing.rst>`_
T18    trial, 440 rows      21, final  +65    0      +6.1    0         0      10,496   55,105  `sizing <sizing.rst>`_
T19    trial, 445 rows      21, final  +61    0      +5.7    0         0      10,598   55,588  `sizing <sizing.rst>`_
=====  ===================  =========  =====  =====  ======  ========  =====  =======  ======  ============================

Notes on the columns:

- S2's slack is the synthesis estimate of the layout. P1 to P3 are placed with ideal clocks, and
  their hold figure is before hold repair. R1's figures are sign-off's, on extracted parasitics, with
  hold at the FF corner.
- P2's overflow comes from a global route of the placed layout outside the flow, which left no edge
  over its real capacity.
- R1's DRC count is sign-off's, in two rules of the power grid's vias and straps, which R2's grid
  removed.
- T1 to T19 are the sizing trials of the area-recovery derivative (``make sizing`` at commit
  71eb1b0, with the rows named). Their slack is the layout flow's own at the end of the timing ECO
  stage, with estimated wires, and their DRC count is the router's. Area is at placement, and Cells
  are on the routed layout without the spare cells, as the sizing rule counts them.
