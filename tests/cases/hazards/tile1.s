; Exposed latency at its boundary

.data
.org 0x000
a0:     .float 1.0, 0.5, -0.25, 2.0, 1.5, -3.0, 0.75, 1.125
.org 0x100
b0:     .float 0.5, 1.5, 2.5, -0.5, 0.25, 4.0, -1.0, 3.0
.org 0x200
c0:     .float 0.125, -0.5, 1.0, 2.0, -4.0, 0.5, 0.25, 8.0

.text
; chain whose every link is exactly seven instructions long
        fma  r[0x300], r[a0], r[b0], r[c0]
        fma  r[0x380], r[a0+1], r[b0+1], zero
        fma  r[0x381], r[a0+2], r[b0+2], zero
        fma  r[0x382], r[a0+3], r[b0+3], zero
        fma  r[0x383], r[a0+4], r[b0+4], zero
        fma  r[0x384], r[a0+5], r[b0+5], zero
        fma  r[0x385], r[a0+6], r[b0+6], zero
        fma  r[0x301], r[0x300], r[b0+1], r[c0+1]
        fma  r[0x386], r[a0+7], r[b0+7], zero
        fma  r[0x387], r[a0], r[b0+1], zero
        fma  r[0x388], r[a0+1], r[b0+2], zero
        fma  r[0x389], r[a0+2], r[b0+3], zero
        fma  r[0x38a], r[a0+3], r[b0+4], zero
        fma  r[0x38b], r[a0+4], r[b0+5], zero
        fma  r[0x302], r[a0+2], r[0x301], -r[c0+2]
        fma  r[0x38c], r[a0+5], r[b0+6], zero
        fma  r[0x38d], r[a0+6], r[b0+7], zero
        fma  r[0x38e], r[a0+7], r[b0], zero
        fma  r[0x38f], r[a0], r[b0+2], zero
        fma  r[0x390], r[a0+1], r[b0+3], zero
        fma  r[0x391], r[a0+2], r[b0+4], zero
        fma  r[0x303], r[a0+3], r[b0+3], r[0x302]

; the same chain with the consumer's sources in other banks
        fma  r[0x392], r[a0+3], r[b0+5], zero
        fma  r[0x393], r[a0+4], r[b0+6], zero
        fma  r[0x394], r[a0+5], r[b0+7], zero
        fma  r[0x395], r[a0+6], r[b0], zero
        fma  r[0x396], r[a0+7], r[b0+1], zero
        fma  r[0x397], r[a0], r[b0+3], zero
        fma  r[0x010], r[0x303], one, r[c0+3]
        fma  r[0x398], r[a0+1], r[b0+4], zero
        fma  r[0x399], r[a0+2], r[b0+5], zero
        fma  r[0x39a], r[a0+3], r[b0+6], zero
        fma  r[0x39b], r[a0+4], r[b0+7], zero
        fma  r[0x39c], r[a0+5], r[b0], zero
        fma  r[0x39d], r[a0+6], r[b0+1], zero
        fma  r[0x110], r[0x010], r[0x010], r[c0+4]
        fma  r[0x39e], r[a0+7], r[b0+2], zero
        fma  r[0x39f], r[a0], r[b0+4], zero
        fma  r[0x3a0], r[a0+1], r[b0+5], zero
        fma  r[0x3a1], r[a0+2], r[b0+6], zero
        fma  r[0x3a2], r[a0+3], r[b0+7], zero
        fma  r[0x3a3], r[a0+4], r[b0], zero
        fma  r[0x210], -r[0x110], r[b0+2], r[0x010]

; conflicted instructions between a producer and its consumer
        fma  r[0x305], r[a0], r[a0+1], r[a0+2]
        fma  r[0x306], r[b0], r[b0+1], r[b0+2]
        fma  r[0x307], r[c0], r[c0+1], r[c0+2]
        fma  r[0x308], r[a0+3], r[a0+4], r[a0+5]
        fma  r[0x309], r[b0+3], r[b0+4], r[b0+5]
        fma  r[0x30a], r[c0+3], r[c0+4], r[c0+5]
        fma  r[0x304], r[c0+6], r[c0+7], r[0x210]
        nop
        nop
        nop
        nop
        nop
        nop
        fma  r[0x3ff], r[0x304], r[0x305], r[0x306]
        halt
