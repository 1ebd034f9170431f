; A tag belongs to a link or psum destination, never to a source.
    fma   r[0x010], w:2, one, zero
    halt
