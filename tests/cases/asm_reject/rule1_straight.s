; Rule 1: the add reads r[0x010] four instructions after the multiply writes it.
    mul   r[0x010], r[0x001], r[0x102]
    nop
    nop
    nop
    add   r[0x011], r[0x010], r[0x103]
    halt
