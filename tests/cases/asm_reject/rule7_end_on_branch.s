; Rule 7: E set on a branch.
    loop  2
    nop
    jmp.end next
next:
    nop.end
    halt
