r01 size trial
==============

The RTL at commit 7378e7c was synthesized at the slow corner with the flow's synthesis script at each legal size, registers kept and hierarchy kept for counting (``make synth`` at 512, and the same script with ``STATES`` overridden at 384 and 640).
Cells by unit, buffers and inverters included:

===============  ======  ======  ======
unit             384     512     640   
===============  ======  ======  ======
report           28,609  37,648  46,314
groups           8,777   11,599  15,037
feedthrough      2,054   2,054   2,054 
regs             1,541   1,958   1,954 
ingress          1,316   1,356   1,348 
ahb              881     893     896   
context_store    321     332     334   
symbol           19      152     157   
core_reset_sync  21      23      21    
ahb_reset_sync   8       8       8     
rxe_top          277     19      21    
total            43,824  56,042  68,144
===============  ======  ======  ======

The macros are 15, 19 and 24.
384 states comes nearest the planned 48,000 cells (4,176 short, against 8,042 over at 512), so ``rxe_top`` now defaults to 384.
The report unit holds two thirds of the cells at every size.
Its three 2,048-bit (at 512) copies of the hit vector and their inverters are most of it, and the plan's estimate of 34,000 cells for the state array and the whole report path together was low by about 15,000 at 512.

Not done in this run: placement at 384 and 640, and a cell count after the clock tree and repair.
