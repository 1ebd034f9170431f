; Rule 1: the accumulator is read again five instructions later through the back edge.
loop:
    fma   r[0x200], r[0x001], r[0x102], r[0x200]
    nop
    nop
    nop
    brp   loop
    halt
