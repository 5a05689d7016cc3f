Cells, area and power of release 2.0 against 1.1
================================================

The tables compare the final layouts of the run of record of release 2.0
(commit 96fcbe5, ``make rel20-area-account``) with those of a clean build of
the record commit of release 1.1 (commit 1130e80; the tile is release 1.0's,
and the engine's final stage is the ECO'd engine). ``scripts/area_compare.py``
wrote them from the two area accounts. Cells are every instance of the level,
classified by the stage and cause that added it. The hold rows are hold
buffers by the path they serve. The 1.1 engine's 172 ECO cells fall in no
class of the account, which knows only the stages of a layout.

Tile
----

=================================  =========  ========  =========  ========
class                              1.1 cells  area µm²  2.0 cells  area µm²
=================================  =========  ========  =========  ========
synthesis, scan swap and resizing  26,508     4,808.72  26,500     4,806.87
port buffers                       1,520      114.21    1,520      99.49   
repairs of setup and limits        3,189      246.59    3,242      243.10  
clock tree and trunk               289        67.42     295        68.82   
scan stitch and ties               43         7.48      43         7.48    
hold, port budgets                 1,372      115.03    283        16.90   
hold, scan                         323        25.58     150        9.58    
hold, other                        14         1.02      1          0.06    
spares                             0          0.00      540        54.06   
taps                               1,333      38.87     1,333      38.87   
decaps                             0          0.00      8,054      1,039.47
fill                               97,121     2,695.38  63,930     1,734.54
=================================  =========  ========  =========  ========

Engine, its own cells (the tiles and SRAMs are one row)
-------------------------------------------------------

=================================  =========  ==========  =========  ==========
class                              1.1 cells  area µm²    2.0 cells  area µm²  
=================================  =========  ==========  =========  ==========
synthesis, scan swap and resizing  20,907     3,481.04    21,056     3,514.60  
port buffers                       760        56.18       760        47.17     
repairs of setup and limits        5,156      385.09      5,566      395.62    
clock tree and trunk               388        81.11       336        67.69     
scan stitch and ties               183        8.00        183        8.00      
hold, port budgets                 3,026      266.75      2,486      184.13    
hold, scan                         174        13.31       192        12.64     
hold, into memories                1,505      124.47      1,140      78.62     
hold, other                        750        63.01       953        64.67     
spares                             0          0.00        416        40.59     
cells of the 1.1 ECO               172        14.27       0          0.00      
taps                               8,691      253.43      8,691      253.43    
decaps                             0          0.00        56,930     15,624.22 
fill                               1,102,576  32,005.61   570,005    16,474.35 
SRAMs and tiles                    24         152,190.67  24         152,190.67
=================================  =========  ==========  =========  ==========

The tile spends 283 hold buffers on its port budgets, 1,089 fewer than 1.1,
and 150 on its scan paths against 323, since the repairs now keep 6 ps of
margin and may use the kit's hold buffers. Its cells come to 32,574 and
5,386.9 µm² against 33,258 and 5,465.6 µm², spares included. The engine
spends 2,486 hold buffers on port budgets against 3,026, although it now
pads tile 0's chain inputs itself, and carries 416 spare cells. Decaps
fill 1,039.5 µm² of the tile and 15,624.2 µm² of the engine, where 1.x had
filler.

Power
-----

Power is the sign-off command's, on the workload at TT. It counts the spare
cells, whose flops take their clock like any other. The kit has no Liberty
view of a decap cell, so decap leakage is in no figure.

========================  ==============  ==============  ==============  ==============
figure (mW)               tile 1.1        tile 2.0        engine 1.1      engine 2.0
========================  ==============  ==============  ==============  ==============
total                     9.544           9.425           217.304         215.068
clock                     1.250           1.313           2.599           2.558
sequential                3.401           3.437           4.766           4.811
combinational             4.893           4.675           10.567          10.227
leakage                   0.053           0.059           1.076           1.070
macros (tiles, SRAMs)     0               0               199.372         197.472
========================  ==============  ==============  ==============  ==============

The engine's totals include its sixteen tiles at their own runs' power and
the SRAMs at their assumed figures. The sign-off reports give no split of
power by cell class, so the spares' and the hold buffers' shares are not
measured apart. The spare flops add to the tile's clock power (1.313 mW
against 1.250), and the fewer hold buffers take more off its combinational
power than that.
