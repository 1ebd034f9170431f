; Rule 2: three words from FIFO w in one instruction, more than a depth of 2.
; Rule 2 cannot fail at a depth of 3 or more, so this case is checked with --depth 2.
    fma   r[0x010], w, w, w
    halt
