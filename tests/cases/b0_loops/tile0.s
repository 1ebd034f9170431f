; b0_loops run tile 0, written by tests/cases/b0_loops/generate.py
.text
; registers as START leaves them
    fma   r[0x3f0+ix0], r[0x0f0+ix1], r[0x1f1+ix2], r[0x2f2+ix3]
    fma   r[0x3f1+ix0], r[0x0f3+ix1], r[0x1f4+ix2], r[0x2f5+ix3]
; zero, negative and positive strides, each used at once
    setx  ix0, 0x30, 0
    fma   r[0x340+ix0], r[0x000+ix0], r[0x100+ix0], r[0x200+ix0]
    setx  ix1, 0x05, -2
    fma   r[0x341+ix0], r[0x3fe+ix1], r[0x101+ix1], zero
    setx  ix2, 0xf0, 0
    fma   r[0x342+ix0], r[0x010+ix2], r[0x3fe+ix1], r[0x220+ix2]
    setx  ix3, 0x08, 3
    fma   r[0x343+ix3], r[0x3fe+ix1], r[0x010+ix2], r[0x230+ix3]
    fma   r[0x343+ix3], r[0x3fe+ix1], r[0x011+ix2], r[0x230+ix3]
    fma   r[0x343+ix3], r[0x3fe+ix1], r[0x012+ix2], r[0x230+ix3]
; one loop whose accumulator is read again seven words later
    loop  3
    fma   r[0x3c8], r[0x0e0+ix3], r[0x1e0+ix3], r[0x3c8]
    fma   r[0x360+ix3], r[0x020+ix1], r[0x021+ix1], r[0x2e0+ix3]
    fma   r[0x361+ix3], r[0x0e1+ix3], r[0x0e2+ix3], r[0x3cb]
    fma   r[0x362+ix3], r[0x120+ix1], r[0x200+ix2], zero
    fma   r[0x3c9], r[0x3c9], one, r[0x022+ix1]
    nop
    fma.end r[0x363+ix3], r[0x2e1+ix3], r[0x2e1+ix3], r[0x100+ix1]
    nop
    nop
    nop
    nop
    nop
    nop
    mov   r[0x3ca], r[0x3c8]
; nested loops with link words, the inner loop first in the outer body
    setx  ix0, 0x02, -1
    setx  ix1, 0x40, 0
    setx  ix2, 0xfc, 1
    setx  ix3, 0x60, 0
    loop  3
    loop  4
    fma   e:1, w, r[0x0f8+ix2], r[0x200+ix1]
    fma   r[0x2c0+ix2], r[0x000+ix0], r[0x0f0+ix2], n
    fma   s:2, r[0x100+ix0], r[0x100+ix0], r[0x180+ix3]
    fma   r[0x390+ix2], r[0x080+ix1], r[0x081+ix1], r[0x010+ix0]
    fma.end r[0x3b0+ix2], r[0x0a0+ix0], n, r[0x0c0+ix2]
    loop  1
    fma.end r[0x3d0+ix1], r[0x010+ix3], r[0x020+ix0], r[0x110+ix0]
    mov   r[0x3e0+ix0], r[0x130+ix2]
    nop.end
; nested loops with a divide, a branch and a one-word body
    setx  ix0, 0xa0, 1
    setx  ix1, 0xf8, 2
    setx  ix2, 0x03, -1
    setx  ix3, 0x50, -3
    loop  2
    div   r[0x280+ix3], r[0x000+ix1], r[0x100+ix2]
    mov   r[0x2a0+ix3], r[0x1d0+ix0]
    loop  3
    fmas  none, r[0x000+ix2], one, zero
    nop
    brn   skip
    fma   r[0x2e0+ix2], r[0x100+ix1], r[0x200+ix0], one
skip:
    fma.end r[0x300+ix1], r[0x000+ix1], r[0x1f0+ix2], zero
    loop  2
    fma.end r[0x3a0+ix3], r[0x0c0+ix3], r[0x0c0+ix3], r[0x1c0+ix0]
    nop.end
; HALT inside the outer body
    loop  3
    loop  2
    fma   r[0x3f8+ix0], r[0x0f8+ix1], r[0x1f8+ix2], r[0x2f8+ix3]
    fma.end r[0x3fc+ix3], r[0x0fc+ix0], one, zero
    halt
    nop.end
