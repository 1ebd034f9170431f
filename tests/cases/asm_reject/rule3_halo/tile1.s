; Rule 3: the partner of tile 0, sending seven words west before reading.
    mov   w, r[0x000]
    mov   w, r[0x001]
    mov   w, r[0x002]
    mov   w, r[0x003]
    mov   w, r[0x004]
    mov   w, r[0x005]
    mov   w, r[0x006]
    mov   r[0x100], w
    mov   r[0x101], w
    mov   r[0x102], w
    mov   r[0x103], w
    mov   r[0x104], w
    mov   r[0x105], w
    mov   r[0x106], w
    halt
