; Rule 1: each pass reads the word that the pass before wrote three instructions earlier.
; With a stride of 2 the same loop is legal, so the index registers must be followed.
    setx  ix1, 0x010, 1
    loop  4
    fma   r[0x200+ix1], r[0x2ff+ix1], one, one
    nop
    nop.end
    halt
