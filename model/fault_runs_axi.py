"""Runs aimed at single faults in the AXI4-Lite slave."""

from gen_cases import Run, express, frame_bytes, m, run

PARTITION_REGISTERS = ((0x08, m.MASK32), (0x0C, m.MASK32), (0x10, m.MASK32), (0x14, 0x1FF),
                       (0x18, m.MASK32), (0x1C, m.MASK32))


@run
def unaligned_registers():
    """Accesses whose address bits 1:0 are not 0, in every window.

    Each partition register is written at one byte offset and read back at
    all four, so a window that decodes bits 1:0 reads 0 or drops the write.
    STAT[2] is written before the traffic, and STAT[0] to STAT[2] are read
    after it at byte offsets 1 to 3.
    """
    r = Run("unaligned_registers", 23, cycles=3000)
    r.spacing = 20
    r.read(0x0001)
    r.read(0x0007)

    # Partition registers of every port
    for port in range(4):
        partition = 0x1000 + 0x100 * port
        for number, (offset, mask) in enumerate(PARTITION_REGISTERS):
            value = (0x1122_3344 + 0x0404_0404 * port + 0x4444_4444 * number) & mask
            r.write(partition + offset + (2 * number + port) % 4, value)
            for byte in range(4):
                r.read(partition + offset + byte)
        r.write(partition + 0x01, 1)
        r.read(partition + 0x03)
        r.write(partition + 0x02, 0)
        r.read(partition + 0x00)
        r.write(partition + 0x48 + (port % 3) + 1, 0x0100_0000 * (port + 1))
        r.read(partition + 0x48)

    # Top registers and SRAM words
    r.write(0x0011, 0x0000_0F0F)
    r.read(0x0012)
    r.write(0x0043, 0x00_AA_33_05)
    r.read(0x0041)
    r.write(0x0105, 0x0012_3456)
    r.read(0x0106)
    table = 0x2000 + 0x800 * 2 + 8 * 201
    r.write(table + 1, 0x0BAD_F00D)
    r.write(table + 6, 0x0000_0ABC)
    r.read(table + 3)
    r.read(table + 7)
    state = 0x4000 + 0x1000 * 3 + 16 * 99
    for word in range(4):
        r.write(state + 4 * word + (word + 1) % 4, 0x5151_0000 | word)
    for word in range(4):
        r.read(state + 4 * word + 3 - word)
    pending = 0x8000 + 0x800 * 1 + 8 * 17
    r.write(pending + 2, 0x0000_2710)
    r.write(pending + 7, 0x0000_00C3)
    r.read(pending + 1)
    r.read(pending + 5)

    # Frames on every port, then the counters at byte offsets 1 to 3
    start = r.barrier()
    for port in range(4):
        cycle = start + 5 * port
        for number in range(3 + port):
            da = 0x0200_5E00_A100 | port << 4 | number
            cycle = r.send(port, cycle, express(frame_bytes(r.rng, 64 + 4 * number, da))) + 20
    r.op_cycle = start + 400
    for port in range(4):
        partition = 0x1000 + 0x100 * port
        r.read(partition + 0x40)
        for byte in (1, 2, 3):
            r.read(partition + 0x40 + byte)
            r.read(partition + 0x44 + byte)
            r.read(partition + 0x48 + byte)
    return r
