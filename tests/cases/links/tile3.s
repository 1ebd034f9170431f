; links run tile 3, written by tests/cases/links/generate.py
.data
.org 0x000
    .float 1.5
    .float -0.75
    .float 2.0
    .float 0.5
    .float -1.25
    .float 3.0
    .float 0.375
    .float 1.0
.org 0x100
    .float 0.5
    .float 2.5
    .float -1.0
    .float 1.75
    .float 0.25
    .float -2.0
    .float 4.0
    .float 1.125
.text
    fma r[0x200], r[0x000], r[0x100], one
    fma r[0x201], r[0x001], r[0x101], one
    fma r[0x202], r[0x002], r[0x102], one
    fma r[0x203], r[0x003], r[0x103], one
    fma r[0x204], r[0x004], r[0x104], one
    fma r[0x205], r[0x005], r[0x105], one
    fma r[0x206], r[0x006], r[0x106], one
    fma r[0x207], r[0x007], r[0x107], one
    fma r[0x208], r[0x000], r[0x100], one
    fma r[0x209], r[0x001], r[0x101], one
    fma r[0x20a], r[0x002], r[0x102], one
    fma r[0x20b], r[0x003], r[0x103], one
    fma e:1, w, r[0x003], r[0x103]
    fma e:1, w, r[0x003], r[0x103]
    fma e:1, w, r[0x003], r[0x103]
    fma e:1, w, r[0x003], r[0x103]
    fma e:1, w, r[0x003], r[0x103]
    fma e:1, w, r[0x003], r[0x103]
    fma e:1, w, r[0x003], r[0x103]
    fma e:1, w, r[0x003], r[0x103]
    fma w:2, e, r[0x007], zero
    fma w:2, e, r[0x007], zero
    fma w:2, e, r[0x007], zero
    fma w:2, e, r[0x007], zero
    fma w:2, e, r[0x007], zero
    fma w:2, e, r[0x007], zero
    fma w:2, e, r[0x007], zero
    fma w:2, e, r[0x007], zero
    fma r[0x300], n, one, zero
    fma r[0x301], n, one, zero
    fma r[0x302], n, n, zero
    fma r[0x303], n, n, n
    fma r[0x304], n, r[0x002], n
    fma s:0, r[0x000], r[0x103], n
    fma s:1, r[0x001], r[0x104], n
    fma s:2, r[0x002], r[0x105], n
    fma s:3, r[0x003], r[0x106], n
    fma s:0, r[0x004], r[0x107], n
    fma s:1, r[0x005], r[0x100], n
    fma s:2, r[0x006], r[0x101], n
    fma s:3, r[0x007], r[0x102], n
    fma n:3, s, s, s
    fma n:3, s, s, s
    fma n:0, s, s, zero
    fma n:0, -s, one, s
    fma r[0x310], e, e, e
    fma r[0x311], e, e, zero
    fma r[0x312], e, e, e
    fma r[0x313], e, e, zero
    fma r[0x314], e, e, e
    fma r[0x315], e, e, zero
    fma r[0x316], e, e, e
    fma r[0x317], e, e, zero
    fma r[0x318], e, e, e
    fma r[0x319], e, e, zero
    fma r[0x31a], e, e, e
    fma r[0x31b], e, e, zero
    fma r[0x31c], n, n, n
    fma r[0x31d], n, n, zero
    fma r[0x31e], n, n, n
    fma r[0x31f], n, n, zero
    fma r[0x320], n, n, n
    fma r[0x321], n, n, zero
    fma r[0x322], n, n, n
    fma r[0x323], n, n, zero
    fma r[0x324], n, n, n
    fma r[0x325], n, n, zero
    fma r[0x326], n, n, n
    fma r[0x327], n, n, zero
    fma r[0x328], s, s, s
    fma r[0x329], s, s, zero
    fma r[0x32a], s, s, s
    fma r[0x32b], s, s, zero
    fma r[0x32c], s, s, s
    fma r[0x32d], s, s, zero
    fma r[0x32e], s, s, s
    fma r[0x32f], s, s, zero
    fma r[0x330], s, s, s
    fma r[0x331], s, s, zero
    fma r[0x332], s, s, s
    fma r[0x333], s, s, zero
    fma n:2, r[0x000], r[0x100], zero
    fma n:2, r[0x001], r[0x101], zero
    fma n:2, r[0x002], r[0x102], zero
    fma n:2, r[0x003], r[0x103], zero
    fma n:2, r[0x004], r[0x104], zero
    fma n:2, r[0x005], r[0x105], zero
    fma n:2, r[0x006], r[0x106], zero
    fma n:2, r[0x007], r[0x107], zero
    fma r[0x3ff], r[0x300], r[0x301], r[0x302]
    halt
