; Bank conflicts and L at a conflicted consumer

.data
.org 0x000
a0:     .float 1.5, 2.25, -3.0, 0.5, 7.0, 1.25, -0.75, 3.5
.org 0x010
p0:     .float 0.0, 0.0, 0.0, 0.0
.org 0x100
b0:     .float 2.0, -1.5, 0.25, 4.0, 1.75, -2.5, 3.0, 0.125
.org 0x110
p1:     .float 0.0, 0.0, 0.0, 0.0
.org 0x200
c0:     .float 0.5, -4.0, 6.5, 1.0, -2.0, 9.0, 0.375, -1.25

.text
; two, three and repeated sources in one bank
        fma  r[0x300], r[a0], r[a0+1], r[c0]
        fma  r[0x301], r[a0+2], r[a0+3], r[a0+4]
        fma  r[0x302], r[a0+5], r[a0+5], r[c0+1]
        fma  r[0x303], r[b0], r[b0], r[b0]
        fma  r[0x304], r[b0+1], r[b0+2], r[b0+1]
        fma  r[0x305], -r[c0+2], r[c0+3], -r[c0+4]

; consumer seven instructions on, its new operand in the first access
        fma  r[p0], r[a0+6], r[b0+3], r[c0+5]
        fma  r[0x306], r[b0+4], r[c0+6], zero
        fma  r[0x307], r[b0+5], r[c0+7], one
        fma  r[0x308], r[b0+6], r[c0], zero
        fma  r[0x309], r[b0+7], r[c0+1], one
        fma  r[0x30a], r[b0], r[c0+2], zero
        fma  r[0x30b], r[b0+1], r[c0+3], one
        fma  r[0x30c], r[p0], r[a0+7], r[a0]

; consumer seven instructions on, its new operand in the second and third access
        fma  r[p0+1], r[a0+1], r[b0+1], r[c0+1]
        fma  r[p0+2], r[a0+2], r[b0+2], r[c0+2]
        fma  r[0x30d], r[b0+4], r[c0+6], zero
        fma  r[0x30e], r[b0+5], r[c0+7], one
        fma  r[0x30f], r[b0+6], r[c0], zero
        fma  r[0x310], r[b0+7], r[c0+1], one
        fma  r[0x311], r[b0], r[c0+2], zero
        fma  r[0x312], r[a0+3], r[p0+1], r[c0+3]
        fma  r[0x313], r[a0+4], r[a0+5], r[p0+2]

; source bank written by W in the same cycle
        fma  r[p1], r[a0], r[c0], zero
        fma  r[0x314], r[a0+1], r[c0+1], one
        fma  r[0x315], r[a0+2], r[c0+2], zero
        fma  r[0x316], r[a0+3], r[c0+3], one
        fma  r[0x317], r[a0+4], r[c0+4], zero
        fma  r[0x318], r[a0+5], r[c0+5], one
        fma  r[0x319], r[b0+1], r[c0+6], r[b0+2]
        fma  r[0x31a], r[b0+3], r[c0+7], zero
        fma  r[0x31b], r[p1], r[b0+4], r[c0]

; same word twice at the boundary
        fma  r[p1+1], r[a0+6], r[a0+7], zero
        nop
        nop
        nop
        nop
        nop
        nop
        fma  r[0x31c], r[p1+1], r[p1+1], r[p1+1]
        fma  r[0x3ff], r[a0], r[b0], r[c0]
        halt
