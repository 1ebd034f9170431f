; reset_core run tile 0, written by tests/cases/reset_core/generate.py
.data
.org 0x000
    .float 0.5
.text
    fma psum:1, n, one, zero
    fma.pop n:1, bcast, one, zero
    fma psum:2, n, one, zero
    fma.pop n:2, bcast, one, zero
    fma psum:0, n, one, zero
    fma.pop n:0, bcast, one, zero
    fma r[0x300], n, r[0x000], zero
    halt
