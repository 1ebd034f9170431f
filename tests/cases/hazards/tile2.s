; Sign flag and branches

.data
.org 0x000
count:  .float 5.0
negzero: .word 0x80000000
nan:    .word 0x7fc00000
minus:  .float -2.0
.org 0x100
step:   .float 0.5, 1.5, -0.25, 2.0, 0.75, -1.0
.org 0x200
acc:    .float 0.0, 1.0, 2.0, 3.0, 4.0, 5.0
.org 0x300
marks:  .float 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0

.text
; counted loop, the branch waiting on the FMAS before it
loop:   fma  r[acc], r[acc], r[step+1], r[step]
        fma  r[acc+1], r[acc+1], one, r[step+1]
        fma  r[acc+2], r[acc+2], r[step+4], r[step+2]
        fma  r[acc+3], r[acc+3], one, r[step+3]
        fma  r[acc+4], r[acc+4], r[step+4], r[step+4]
        fma  r[acc+5], r[acc+5], one, r[step+5]
        fmas r[count], r[count], one, -one
        brp  loop

; a negative zero sets the flag
        fmas none, r[negzero], one, r[negzero]
        brn  negative
        fma  r[marks], one, one, one
negative:
        fma  r[marks+1], r[minus], one, zero

; a NaN clears the flag
        fmas none, r[nan], one, zero
        brp  positive
        fma  r[marks+2], one, one, one
positive:
        fma  r[marks+3], r[minus], r[minus], zero

; a branch far enough from its FMAS needs no hold
        fmas r[marks+4], r[minus], one, zero
        nop
        nop
        nop
        nop
        nop
        nop
        brn  far
        fma  r[marks+5], one, one, one
far:    fma  r[marks+6], r[marks+4], one, one

; jump over a write, then fall through untaken branches
        jmp  over
        fma  r[marks+7], one, one, one
over:   fmas none, one, one, zero
        brn  wrong
        fmas none, r[minus], one, zero
        brp  wrong
        div  r[0x3ff], r[acc+1], r[minus]
        halt
wrong:  fma  r[marks+7], r[minus], one, zero
        halt
