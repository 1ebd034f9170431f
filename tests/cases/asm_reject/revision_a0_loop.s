; LOOP belongs to revision B0, so the A0 assembler refuses it.
    loop  2
    nop.end
    halt
