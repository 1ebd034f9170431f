; ring run tile 0, written by tests/cases/ring/generate.py
.data
.org 0x000
    .float 1.5, -2.0, 0.25, 3.0
.org 0x100
    .float 0.5, 1.0, -1.5, 2.0
.text
    fma r[0x200], r[0x000], r[0x100], one
    fma r[0x201], r[0x001], r[0x101], one
    fma r[0x202], r[0x002], r[0x102], one
    fma r[0x203], r[0x003], r[0x103], one
    fma r[0x204], r[0x000], r[0x100], one
    fma r[0x205], r[0x001], r[0x101], one
    fma r[0x206], r[0x002], r[0x102], one
    fma r[0x207], r[0x003], r[0x103], one
    fma r[0x208], r[0x000], r[0x100], one
    fma r[0x209], r[0x001], r[0x101], one
    fmas none, r[0x001], one, zero
    nop
    nop
    nop
    nop
    nop
    nop
wait:
    fma r[0x300], n, one, zero
    halt
