; Rule 1: the straight path has seven instructions, the taken branch only three.
    fmas  r[0x010], r[0x001], r[0x102], zero
    brn   short
    nop
    nop
    nop
    nop
short:
    nop
    add   r[0x011], r[0x010], one
    halt
