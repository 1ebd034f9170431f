; cg_converged run tile 1, written by tests/cases/cg_converged/generate.py
.data
.org 0x000
    .float 1.0
.org 0x200
    .float -1.0
.org 0x300
    .float -1.0
.org 0x001
    .float 4.0
.org 0x201
    .float -1.0
.org 0x301
    .float -1.0
.text
    fma r[0x108], r[0x200], r[0x200], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:1, r[0x201], r[0x201], r[0x108]
    fma.pop r[0x27f], bcast, one, -zero
    fma r[0x008], r[0x000], r[0x300], zero
    fma r[0x009], r[0x001], r[0x301], zero
    nop
    nop
    nop
    nop
    nop
    fma r[0x010], r[0x300], r[0x008], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:2, r[0x301], r[0x009], r[0x010]
    fma r[0x280], bcast, one, -zero
    fma r[0x100], bcast, r[0x300], r[0x100]
    fma r[0x101], bcast, r[0x301], r[0x101]
    fma r[0x200], -bcast, r[0x008], r[0x200]
    fma.pop r[0x201], -bcast, r[0x009], r[0x201]
    nop
    nop
    nop
    nop
    nop
    fma r[0x108], r[0x200], r[0x200], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:3, r[0x201], r[0x201], r[0x108]
    fma.pop r[0x281], bcast, one, -zero
    fma r[0x282], bcast, one, -zero
    fma r[0x300], bcast, r[0x300], r[0x200]
    fma.pop r[0x301], bcast, r[0x301], r[0x201]
    fma r[0x380], r[0x100], one, -zero
    fma r[0x381], r[0x101], one, -zero
    nop
    nop
    nop
    fma r[0x008], r[0x000], r[0x300], zero
    fma r[0x009], r[0x001], r[0x301], zero
    nop
    nop
    nop
    nop
    nop
    fma r[0x010], r[0x300], r[0x008], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:2, r[0x301], r[0x009], r[0x010]
    fma r[0x284], bcast, one, -zero
    fma r[0x100], bcast, r[0x300], r[0x100]
    fma r[0x101], bcast, r[0x301], r[0x101]
    fma r[0x200], -bcast, r[0x008], r[0x200]
    fma.pop r[0x201], -bcast, r[0x009], r[0x201]
    nop
    nop
    nop
    nop
    nop
    fma r[0x108], r[0x200], r[0x200], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:3, r[0x201], r[0x201], r[0x108]
    fma.pop r[0x285], bcast, one, -zero
    fma r[0x286], bcast, one, -zero
    fma r[0x300], bcast, r[0x300], r[0x200]
    fma.pop r[0x301], bcast, r[0x301], r[0x201]
    fma r[0x382], r[0x100], one, -zero
    fma r[0x383], r[0x101], one, -zero
    nop
    nop
    nop
    fma r[0x008], r[0x000], r[0x300], zero
    fma r[0x009], r[0x001], r[0x301], zero
    nop
    nop
    nop
    nop
    nop
    fma r[0x010], r[0x300], r[0x008], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:2, r[0x301], r[0x009], r[0x010]
    fma r[0x288], bcast, one, -zero
    fma r[0x100], bcast, r[0x300], r[0x100]
    fma r[0x101], bcast, r[0x301], r[0x101]
    fma r[0x200], -bcast, r[0x008], r[0x200]
    fma.pop r[0x201], -bcast, r[0x009], r[0x201]
    nop
    nop
    nop
    nop
    nop
    fma r[0x108], r[0x200], r[0x200], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:3, r[0x201], r[0x201], r[0x108]
    fma.pop r[0x289], bcast, one, -zero
    fma r[0x28a], bcast, one, -zero
    fma r[0x300], bcast, r[0x300], r[0x200]
    fma.pop r[0x301], bcast, r[0x301], r[0x201]
    fma r[0x384], r[0x100], one, -zero
    fma r[0x385], r[0x101], one, -zero
    nop
    nop
    nop
    fma r[0x008], r[0x000], r[0x300], zero
    fma r[0x009], r[0x001], r[0x301], zero
    nop
    nop
    nop
    nop
    nop
    fma r[0x010], r[0x300], r[0x008], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:2, r[0x301], r[0x009], r[0x010]
    fma r[0x28c], bcast, one, -zero
    fma r[0x100], bcast, r[0x300], r[0x100]
    fma r[0x101], bcast, r[0x301], r[0x101]
    fma r[0x200], -bcast, r[0x008], r[0x200]
    fma.pop r[0x201], -bcast, r[0x009], r[0x201]
    nop
    nop
    nop
    nop
    nop
    fma r[0x108], r[0x200], r[0x200], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:3, r[0x201], r[0x201], r[0x108]
    fma.pop r[0x28d], bcast, one, -zero
    fma r[0x28e], bcast, one, -zero
    fma r[0x300], bcast, r[0x300], r[0x200]
    fma.pop r[0x301], bcast, r[0x301], r[0x201]
    fma r[0x386], r[0x100], one, -zero
    fma r[0x387], r[0x101], one, -zero
    nop
    nop
    nop
    fma r[0x008], r[0x000], r[0x300], zero
    fma r[0x009], r[0x001], r[0x301], zero
    nop
    nop
    nop
    nop
    nop
    fma r[0x010], r[0x300], r[0x008], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:2, r[0x301], r[0x009], r[0x010]
    fma r[0x290], bcast, one, -zero
    fma r[0x100], bcast, r[0x300], r[0x100]
    fma r[0x101], bcast, r[0x301], r[0x101]
    fma r[0x200], -bcast, r[0x008], r[0x200]
    fma.pop r[0x201], -bcast, r[0x009], r[0x201]
    nop
    nop
    nop
    nop
    nop
    fma r[0x108], r[0x200], r[0x200], zero
    nop
    nop
    nop
    nop
    nop
    nop
    fma psum:3, r[0x201], r[0x201], r[0x108]
    fma.pop r[0x291], bcast, one, -zero
    fma r[0x292], bcast, one, -zero
    fma r[0x300], bcast, r[0x300], r[0x200]
    fma.pop r[0x301], bcast, r[0x301], r[0x201]
    fma r[0x388], r[0x100], one, -zero
    fma r[0x389], r[0x101], one, -zero
    halt
