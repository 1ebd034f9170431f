; Rule 6: the loop body has no word with E set.
    loop  2
    nop
    nop
    halt
