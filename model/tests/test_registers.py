from harness import run, user_set
from jiujiang_model import (READY, READY_HIGH, READY_LOW, REG_DROP_COUNT, REG_EXT_CTRL, REG_ID, REG_NCO_FREQ,
                            REG_STATUS, REG_USER_BASE, STATUS_SYM_DROP, USER_CODE, USER_CONFIG, USER_SHIFT, Event,
                            Receiver, Symbol)


def test_reset_values():
    receiver = Receiver(18)
    assert receiver.read_register(REG_ID) == 0x4A500112
    assert receiver.read_register(REG_EXT_CTRL) == 16
    for address in [REG_NCO_FREQ, REG_STATUS, REG_DROP_COUNT] + list(range(0x10, 0x30)) + [0x05, 0x0F, 0x30, 0xFF]:
        assert receiver.read_register(address) == 0, hex(address)


def test_fields_and_unlisted_addresses():
    receiver = Receiver()
    receiver.write_register(REG_NCO_FREQ, 0xFFFFFFFF)
    receiver.write_register(REG_EXT_CTRL, 0xFFFFFFFF)
    receiver.write_register(REG_USER_BASE + 8 * 2 + USER_CODE, 0xFFFFFFFF)
    receiver.write_register(REG_USER_BASE + 8 * 2 + USER_CONFIG, 0xFFFFFFFF)
    receiver.write_register(REG_USER_BASE + 8 * 2 + USER_SHIFT, 0xFFFFFFFF)
    receiver.write_register(0x05, 0x1234)
    receiver.write_register(REG_USER_BASE + 8 * 2 + 5, 0x1234)
    receiver.write_register(REG_ID, 0)
    assert receiver.read_register(REG_NCO_FREQ) == 0xFFFFFFFF
    assert receiver.read_register(REG_EXT_CTRL) == 0x1F
    assert receiver.read_register(REG_USER_BASE + 8 * 2 + USER_CODE) == 0xFFFFFF
    assert receiver.read_register(REG_USER_BASE + 8 * 2 + USER_CONFIG) == 0xFF0F
    assert receiver.read_register(REG_USER_BASE + 8 * 2 + USER_SHIFT) == 0x1F1F
    assert receiver.read_register(0x05) == 0
    assert receiver.read_register(REG_USER_BASE + 8 * 2 + 5) == 0
    assert receiver.read_register(REG_ID) == 0x4A500110


def test_fifo_drops_beyond_seventeen_symbols():
    hold, release = 600, 800
    events = user_set(0) + user_set(1, sf_log=6)
    events += [Event(hold, READY, READY_LOW), Event(release, READY, READY_HIGH)]
    receiver = run(events, 1000)
    made = [s for s in receiver.symbols if hold <= s.period < release]
    assert len(made) > 17
    assert not any(s.dropped for s in made[:17]) and all(s.dropped for s in made[17:])
    assert not any(s.dropped for s in receiver.symbols if not hold <= s.period < release)
    assert receiver.read_register(REG_DROP_COUNT) == len(made) - 17
    assert receiver.read_register(REG_STATUS) == STATUS_SYM_DROP
    receiver.write_register(REG_STATUS, STATUS_SYM_DROP)
    assert receiver.read_register(REG_DROP_COUNT) == 0 and receiver.read_register(REG_STATUS) == 0


def test_drop_count_saturates():
    receiver = Receiver()
    receiver.set_ready(READY_LOW)
    receiver.fifo_level = 17
    receiver.drop_count = 0xFFFE
    for _ in range(3):
        receiver.emit(Symbol(0, 0, 1, 0, 0))
    assert receiver.read_register(REG_DROP_COUNT) == 0xFFFF


def test_symbol_order_within_a_period():
    events = user_set(0, sf_log=6) + user_set(1, sf_log=6) + user_set(2) + user_set(3, sf_log=6)
    receiver = run(events, 1300)
    by_period = {}
    for symbol in receiver.symbols:
        by_period.setdefault(symbol.period, []).append((symbol.user, symbol.chan))
    assert by_period[450 + 255] == [(0, 1), (1, 1), (2, 1), (3, 1)]
    assert by_period[450 + 256] == [(0, 0), (1, 0), (2, 0), (3, 0)]
    assert by_period[450 + 259] == [(2, 1)]
    # the DPCCH symbol of chip 255 is completed at chip 256
    assert 450 + 255 not in [s.period for s in receiver.symbols if s.chan == 0]
