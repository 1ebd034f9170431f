; Rule 7: E set on SETX, which would otherwise end the loop body.
    loop  2
    nop
    setx.end ix2, 0x10, 1
    halt
