; Rule 6: a third LOOP inside two open loops.
    loop  2
    loop  2
    loop  2
    nop.end
    nop.end
    nop.end
    halt
