; Rule 6: a jump enters the loop body without its LOOP.
    jmp   inside
    loop  2
inside:
    nop
    nop.end
    halt
