; reduction run tile 2, written by tests/cases/reduction/generate.py
.data
.org 0x000
    .float 2.0
.text
    fma psum:2, n, one, zero
    fma n:2, bcast, r[0x000], zero
    fma.pop n:2, bcast, one, zero
    fma psum:1, n, one, zero
    fma.pop n:1, bcast, one, zero
    fma psum:2, n, one, zero
    fma n:2, bcast, r[0x000], zero
    fma.pop n:2, bcast, one, zero
    fma psum:0, n, one, zero
    fma.pop n:0, bcast, one, zero
    fma psum:3, n, one, zero
    fma.pop n:3, bcast, one, zero
    fma.pop n:3, bcast, one, zero
    fma psum:2, n, one, zero
    fma n:2, bcast, r[0x000], zero
    fma.pop n:2, bcast, one, zero
    fma psum:2, n, one, zero
    fma n:2, bcast, r[0x000], zero
    fma.pop n:2, bcast, one, zero
    fma psum:3, n, one, zero
    nop.pop
    fma.pop n:3, bcast, one, zero
    fma psum:0, n, one, zero
    fma.pop n:0, bcast, one, zero
    fma psum:0, n, one, zero
    fma.pop n:0, bcast, one, zero
    fma psum:0, n, one, zero
    fma.pop n:0, bcast, one, zero
    fma psum:0, n, one, zero
    fma.pop n:0, bcast, one, zero
    fma psum:1, n, one, zero
    fma.pop n:1, bcast, one, zero
    fma psum:2, n, one, zero
    fma n:2, bcast, r[0x000], zero
    fma.pop n:2, bcast, one, zero
    fma psum:2, n, one, zero
    fma n:2, bcast, r[0x000], zero
    fma.pop n:2, bcast, one, zero
    fma psum:1, n, one, zero
    fma.pop n:1, bcast, one, zero
    fma psum:2, n, one, zero
    fma n:2, bcast, r[0x000], zero
    fma.pop n:2, bcast, one, zero
    fma psum:3, n, one, zero
    fma.pop n:3, bcast, one, zero
    fma.pop n:3, bcast, one, zero
    fma psum:1, n, one, zero
    fma.pop n:1, bcast, one, zero
    fma psum:3, n, one, zero
    fma.pop n:3, bcast, one, zero
    fma.pop n:3, bcast, one, zero
    fma psum:2, n, one, zero
    fma n:2, bcast, r[0x000], zero
    fma.pop n:2, bcast, one, zero
    fma psum:2, n, r[0x000], zero
    fma psum:2, n, r[0x000], zero
    fma psum:2, n, r[0x000], zero
    fma psum:2, n, r[0x000], zero
    fma psum:2, n, r[0x000], zero
    fma psum:2, n, r[0x000], zero
    fma psum:2, n, r[0x000], zero
    fma psum:2, n, r[0x000], zero
    fma.pop n:1, bcast, one, zero
    fma.pop n:1, bcast, one, zero
    fma.pop n:1, bcast, one, zero
    fma.pop n:1, bcast, one, zero
    fma.pop n:1, bcast, one, zero
    fma.pop n:1, bcast, one, zero
    fma.pop n:1, bcast, one, zero
    fma.pop n:1, bcast, one, zero
    halt
