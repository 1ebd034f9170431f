; Rule 3: tiles 0 and 1 each send seven words before reading any, more than
; the largest legal LINK_FIFO_DEPTH of 6, so both wait for credits. Tiles 2
; and 3 have no program and halt.
    mov   e, r[0x000]
    mov   e, r[0x001]
    mov   e, r[0x002]
    mov   e, r[0x003]
    mov   e, r[0x004]
    mov   e, r[0x005]
    mov   e, r[0x006]
    mov   r[0x100], e
    mov   r[0x101], e
    mov   r[0x102], e
    mov   r[0x103], e
    mov   r[0x104], e
    mov   r[0x105], e
    mov   r[0x106], e
    halt
