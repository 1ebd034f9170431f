; Divide holds and HALT after a multiply-add

.data
.org 0x000
a0:     .float 1.0, 3.0, -7.0, 100.0, 0.1, 2.0
.org 0x100
b0:     .float 3.0, 7.0, 0.5, -9.0, 6.0, 0.0
.org 0x200
c0:     .float 1.0, 2.0, 3.0, 4.0, 5.0, 6.0, 7.0, 8.0

.text
; consumer exactly seven instructions after its divide
        div  r[0x300], r[a0], r[b0]
        fma  r[0x380], r[a0+1], r[c0], zero
        fma  r[0x381], r[a0+2], r[c0+1], zero
        fma  r[0x382], r[a0+3], r[c0+2], zero
        fma  r[0x383], r[a0+4], r[c0+3], zero
        fma  r[0x384], r[a0+5], r[c0+4], zero
        fma  r[0x385], r[b0], r[c0+5], zero
        fma  r[0x301], r[0x300], r[b0], -one

; back-to-back divides and a multiply-add right behind them
        div  r[0x302], r[a0+1], r[b0+1]
        div  r[0x303], r[a0+2], r[b0+2]
        div  r[0x304], r[a0+3], r[b0+3]
        fma  r[0x305], r[a0+4], r[b0+4], r[c0+6]
        div  r[0x306], r[a0+5], r[b0+5]
        fma  r[0x307], r[c0+7], r[c0+7], zero
        nop
        nop
        nop
        nop
        nop
        fma  r[0x308], r[0x302], r[0x303], r[0x304]
        fma  r[0x309], r[0x306], one, r[0x305]

; divide quotient feeding a divide
        div  r[0x030], r[a0+1], r[b0+4]
        nop
        nop
        nop
        nop
        nop
        nop
        div  r[0x30a], r[0x030], r[0x030]
        fma  r[0x3ff], r[a0+3], r[b0+3], r[c0+3]
        halt
