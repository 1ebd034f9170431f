; Execution runs past the last instruction into an empty control word.
    mul   r[0x010], r[0x001], r[0x102]
    nop
