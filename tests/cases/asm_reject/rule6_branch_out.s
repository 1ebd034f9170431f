; Rule 6: a branch leaves the loop body before its end.
    fmas  none, r[0x000], one, zero
    loop  3
    nop
    brn   out
    nop.end
out:
    halt
