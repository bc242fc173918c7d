# Transaction model self-test

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rau_model as model

NODE = 3
CONFIG_TAG = 1000


def make_unit(entries=40, native=0x1ff, size_log2=47):
    unit = model.Unit(entries=entries)
    unit.host.request(model.ConfigPacket(CONFIG_TAG, 0, 1, native, NODE, size_log2, 0))
    return unit


def finish(unit):
    unit.run_until_quiet()
    return {response.tag: response for response in unit.host.responses if response.kind != model.RECALL}


def remote_requests(unit):
    return [(request.opcode, request.compare, request.operand) for _, request in unit.remote.log]


def test_slice_hash():
    assert model.slice_of(0x49) == 1
    assert model.slice_of(0o70) == 7
    assert model.slice_of(1 << 39) == 1
    assert model.slice_of(1 << 41) == 4
    assert model.slice_of(0o7777) == 0


def test_fetch_op_widths():
    assert model.fetch_op(model.ADD, 0xffffffff, 2, 0, 32) == 1
    assert model.fetch_op(model.SMIN, 0xffffffff, 5, 0, 32) == 0xffffffff
    assert model.fetch_op(model.UMIN, 0xffffffff, 5, 0, 32) == 5
    assert model.fetch_op(model.SMAX, 1 << 63, 1, 0, 64) == 1
    assert model.fetch_op(model.CAS, 7, 9, 7, 64) == 9
    assert model.fetch_op(model.CAS, 7, 9, 8, 64) == 7


def test_native_add_serializes_on_line():
    unit = make_unit()
    unit.remote.write(NODE, 0x1000 >> 3, 5)
    unit.host.request(model.HostRequest(model.ADD, 2, 0x1000, 3), cycle=1)
    unit.host.request(model.HostRequest(model.ADD, 3, 0x1008, 2), cycle=2)
    unit.host.request(model.HostRequest(model.ADD, 4, 0x1000, 2), cycle=3)
    unit.host.request(model.HostRequest(model.SWAP, 5, 0x1000, 40), cycle=4)
    responses = finish(unit)

    # Check old values in arrival order
    assert responses[CONFIG_TAG].kind == model.CFG_DONE
    assert [responses[tag].value for tag in (2, 3, 4, 5)] == [5, 0, 8, 10]
    assert unit.remote.read(NODE, 0x1000 >> 3) == 40

    # Check that each later operation left only after the earlier response
    departures = [cycle for cycle, _ in unit.remote.log]
    assert departures[0] == 8
    for earlier, later in zip(departures, departures[1:]):
        assert later >= earlier + 400


def test_miss_leaves_within_ten_cycles():
    unit = make_unit()
    unit.host.request(model.HostRequest(model.SWAP, 2, 0x40000, 1), cycle=20)
    finish(unit)
    sent = [cycle for cycle, message in unit.host.sent if message.tag == 2]
    departure = unit.remote.log[0][0]
    assert departure - sent[0] == 7


def test_32_bit_halves():
    unit = make_unit()
    unit.remote.write(NODE, 0x2000 >> 3, 0x00000007_00000009)
    unit.host.request(model.HostRequest(model.ADD, 2, 0x2004, 0xffffffff, size=32))
    unit.host.request(model.HostRequest(model.SMAX, 3, 0x2000, 0xfffffff0, size=32))
    responses = finish(unit)
    assert responses[2].value == 7
    assert responses[3].value == 9
    assert unit.remote.read(NODE, 0x2000 >> 3) == 0x00000006_00000009


def test_emulated_operation_runs_compare_swap_loop():
    unit = make_unit(native=0)
    unit.remote.native[NODE] = 0
    unit.remote.write(NODE, 0x3000 >> 3, 10)
    unit.host.request(model.HostRequest(model.UMAX, 2, 0x3000, 25))
    responses = finish(unit)
    assert responses[2].value == 10
    assert unit.remote.read(NODE, 0x3000 >> 3) == 25
    assert remote_requests(unit) == [(model.CAS, 0, 0), (model.CAS, 10, 25)]


def test_lost_compare_swap_is_retried_ahead_of_waiter():
    unit = make_unit(native=0)
    unit.remote.native[NODE] = 0
    unit.remote.write(NODE, 0x3000 >> 3, 10)
    unit.host.request(model.HostRequest(model.ADD, 2, 0x3000, 1), cycle=1)
    unit.host.request(model.HostRequest(model.ADD, 3, 0x3000, 5), cycle=2)

    # Change the word between the read step and the first compare-swap
    unit.remote.poke_at(200, NODE, 0x3000, 20)
    responses = finish(unit)

    assert responses[2].value == 20
    assert responses[3].value == 21
    assert unit.remote.read(NODE, 0x3000 >> 3) == 26
    assert remote_requests(unit) == [
        (model.CAS, 0, 0), (model.CAS, 10, 11), (model.CAS, 20, 21),
        (model.CAS, 0, 0), (model.CAS, 21, 26),
    ]


def load_line(unit, address):
    for word in range(model.LINE_WORDS):
        unit.remote.write(NODE, (address >> 3) + word, 100 + word)
    return [100 + word for word in range(model.LINE_WORDS)]


def test_rfo_and_changed_word_writeback():
    unit = make_unit()
    line = load_line(unit, 0x4000)
    unit.host.request(model.HostRequest(model.RFO, 2, 0x4000))

    # Another agent writes word 5 while the host holds the line
    unit.remote.poke_at(600, NODE, 0x4000 + 5 * 8, 555)
    changed = list(line)
    changed[3] = 333
    unit.host.writeback(model.Writeback(0x4000 >> 6, changed, tag=3), cycle=700)
    responses = finish(unit)

    assert responses[2].kind == model.RFO_DATA
    assert responses[2].data == line
    assert responses[3].kind == model.WB_DONE
    write = unit.remote.log[-1][1]
    assert (write.opcode, write.mask) == (model.WRITE, 0x08)
    memory = [unit.remote.read(NODE, (0x4000 >> 3) + word) for word in range(model.LINE_WORDS)]
    assert memory == [100, 101, 102, 333, 104, 555, 106, 107]


def test_atomic_then_writeback_keeps_atomic_result():
    unit = make_unit()
    line = load_line(unit, 0x4000)
    unit.host.request(model.HostRequest(model.RFO, 2, 0x4000))
    unit.host.request(model.HostRequest(model.ADD, 3, 0x4000, 1000), cycle=700)
    changed = list(line)
    changed[1] = 999
    unit.host.writeback(model.Writeback(0x4000 >> 6, changed, tag=4), cycle=702)
    responses = finish(unit)

    assert responses[3].value == 100
    assert responses[4].kind == model.WB_DONE
    assert unit.remote.log[-1][1].mask == 0x02
    assert unit.remote.read(NODE, 0x4000 >> 3) == 1100
    assert unit.remote.read(NODE, (0x4000 >> 3) + 1) == 999


def test_unchanged_and_unheld_writebacks():
    unit = make_unit()
    line = load_line(unit, 0x4000)
    unit.host.request(model.HostRequest(model.RFO, 2, 0x4000))
    unit.host.request(model.HostRequest(model.RFO, 3, 0x4000), cycle=700)
    unit.host.writeback(model.Writeback(0x4000 >> 6, line, tag=4), cycle=800)
    unit.host.writeback(model.Writeback(0x4000 >> 6, line, tag=5), cycle=900)
    responses = finish(unit)

    assert responses[3].kind == model.ERROR
    assert responses[4].kind == model.WB_DONE
    assert responses[5].kind == model.ERROR
    assert [request.opcode for _, request in unit.remote.log] == [model.READ]


def test_configuration_moves_window():
    unit = make_unit(size_log2=20)
    unit.remote.write(NODE, 0x1000 >> 3, 7)
    unit.remote.write(5, 0x1000 >> 3, 50)
    unit.host.request(model.HostRequest(model.ADD, 2, 0x1000, 1))
    unit.host.request(model.ConfigPacket(1001, 0, 1, 0x1ff, 5, 20, 0))
    unit.host.request(model.HostRequest(model.ADD, 3, 0x1000, 1))
    unit.host.request(model.HostRequest(model.ADD, 4, 1 << 30, 1))
    unit.host.request(model.HostRequest(12, 5, 0x1000, 1))
    responses = finish(unit)

    assert responses[1001].kind == model.CFG_DONE
    assert (responses[2].value, responses[3].value) == (7, 50)
    assert unit.remote.read(NODE, 0x1000 >> 3) == 8
    assert unit.remote.read(5, 0x1000 >> 3) == 51
    assert responses[4].kind == model.ERROR
    assert responses[5].kind == model.ERROR
    assert len(unit.remote.log) == 2


def test_parked_requests_keep_line_order():
    unit = make_unit(entries=24)
    lines = [line for line in range(1, 4096) if model.slice_of(line) == 0][:26]
    for tag, line in enumerate(lines[:24], start=10):
        unit.host.request(model.HostRequest(model.ADD, tag, line << 6, 1))

    # Park a miss, then a hit behind it, then two requests to one line
    unit.host.request(model.HostRequest(model.ADD, 40, lines[24] << 6, 1))
    unit.host.request(model.HostRequest(model.ADD, 41, lines[0] << 6, 2))
    unit.host.request(model.HostRequest(model.ADD, 50, lines[25] << 6, 1))
    unit.host.request(model.HostRequest(model.ADD, 51, lines[25] << 6, 2))
    responses = finish(unit)

    assert all(responses[tag].value == 0 for tag in range(10, 34))
    assert (responses[40].value, responses[41].value) == (0, 1)
    assert (responses[50].value, responses[51].value) == (0, 1)
    assert unit.remote.read(NODE, lines[0] << 3) == 3
    assert unit.remote.read(NODE, lines[25] << 3) == 3

    # Check that the table filled and the parked miss left before the parked hit
    departures = sorted(cycle for cycle, _ in unit.remote.log)
    assert departures[23] - departures[0] < 100
    assert departures[24] - departures[0] >= 400
    parked_miss = [cycle for cycle, request in unit.remote.log if request.address == lines[24] << 6]
    parked_hit = [cycle for cycle, request in unit.remote.log if request.address == lines[0] << 6]
    assert parked_miss[0] < parked_hit[1]


def test_snoops():
    unit = make_unit()
    unit.host.request(model.HostRequest(model.ADD, 2, 0x1000, 1), cycle=1)
    unit.host.snoop(model.Snoop(0x1000 >> 6, tag=7), cycle=20)
    unit.host.snoop(model.Snoop((0x1000 >> 6) + 1, tag=8), cycle=21)
    responses = finish(unit)
    snoops = {response.tag: response for response in unit.host.snoop_responses}

    assert snoops[8].result == model.RSP_I
    assert snoops[8].cycle < 40
    assert snoops[7].result == model.RSP_I_HELD
    assert snoops[7].cycle >= responses[2].cycle - 4


def test_held_snoop_waits_only_for_earlier_operations():
    unit = make_unit()
    for tag in (2, 3):
        unit.host.request(model.HostRequest(model.ADD, tag, 0x2000, 1), cycle=tag)
    unit.host.snoop(model.Snoop(0x2000 >> 6, tag=9), cycle=30)
    for tag in range(4, 10):
        unit.host.request(model.HostRequest(model.ADD, tag, 0x2000, 1), cycle=40 + tag)
    responses = finish(unit)
    snoops = {response.tag: response for response in unit.host.snoop_responses}

    # Answer the snoop after the two earlier ADDs and before the later ones
    assert snoops[9].result == model.RSP_I_HELD
    assert snoops[9].cycle >= responses[3].cycle - 4
    assert snoops[9].cycle < responses[4].cycle
    assert [responses[tag].value for tag in range(2, 10)] == list(range(8))


def test_packer_pairs_ready_atomics():
    unit = make_unit()
    unit.top.su_req_credits = 0
    for _ in range(2):
        unit.schedule(60, unit.top.add_credit, "su_req_credits")
    for tag in range(4):
        unit.host.request(model.HostRequest(model.ADD, 2 + tag, (0x49 * tag + 1) << 6, 1))
    finish(unit)
    flits = collections.Counter(cycle for cycle, _ in unit.remote.log)
    assert sorted(flits.items()) == [(61, 2), (62, 2)]


def test_loop_keeps_its_window_node():
    unit = make_unit(native=0)
    unit.remote.native[NODE] = 0
    unit.remote.write(NODE, 0x3000 >> 3, 10)
    unit.remote.poke_at(200, NODE, 0x3000, 20)
    unit.host.request(model.HostRequest(model.ADD, 2, 0x3000, 1))
    unit.host.request(model.ConfigPacket(1001, 0, 1, 0, 5, 47, 0))
    responses = finish(unit)

    assert responses[2].value == 20
    assert [request.node for _, request in unit.remote.log] == [NODE, NODE, NODE]
    assert unit.remote.read(NODE, 0x3000 >> 3) == 21
    assert unit.remote.read(5, 0x3000 >> 3) == 0


def test_packer_shares_flits_with_other_requests():
    unit = make_unit()
    unit.run(10)
    for number in range(12):
        unit.top.first_issue.append((0, model.ScaleUpRequest(model.ADD, 64, NODE, 0x10000 + 64 * number, 1)))
    for number in range(2):
        unit.top.other_requests.append((1, model.ScaleUpRequest(model.ADD, 64, NODE, 0x20000 + 64 * number, 1)))
    unit.run_until_quiet()

    # Expect three flits of first-issue requests, then one of the others
    flits = collections.defaultdict(list)
    for cycle, request in unit.remote.log:
        flits[cycle].append(request.address >> 16)
    assert [flits[cycle] for cycle in sorted(flits)][:5] == [[1, 1], [1, 1], [1, 1], [2, 2], [1, 1]]


def test_stale_response_is_dropped():
    unit = make_unit()
    unit.schedule(5, unit.top.receive_su_rsp, model.ScaleUpResponse(model.ADD, 3, value=99))
    finish(unit)
    assert unit.dropped == 1
    assert [response.kind for response in unit.host.responses] == [model.CFG_DONE]


def test_rfo_waits_for_a_line_copy():
    unit = make_unit()
    lines = [line for line in range(1, 8192) if model.slice_of(line) == 0][:model.COPIES + 1]
    target = lines[-1]
    for tag, line in enumerate(lines[:-1], start=10):
        unit.host.request(model.HostRequest(model.RFO, tag, line << 6))

    # Queue an RFO behind an atomic on its line while every copy is held
    unit.host.request(model.HostRequest(model.ADD, 100, target << 6, 1), cycle=1500)
    unit.host.request(model.HostRequest(model.RFO, 101, target << 6), cycle=1501)

    # Send a response to the entry that waits for a copy, not for the remote side
    slice_zero = unit.slices[0]
    unit.schedule(2500, lambda: unit.top.receive_su_rsp(
        model.ScaleUpResponse(model.READ, slice_zero.lines[target], data=[0] * 8)))
    unit.host.writeback(model.Writeback(lines[0], [0] * 8, tag=102), cycle=2600)
    responses = finish(unit)

    assert unit.dropped == 1
    assert responses[100].value == 0
    assert responses[102].kind == model.WB_DONE
    assert responses[101].kind == model.RFO_DATA
    assert responses[101].cycle > 2600
    recalls = [response for response in unit.host.responses if response.kind == model.RECALL]
    assert recalls[0].line == lines[0]


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, repr(error)), flush=True)
        else:
            passed += 1
            print("pass %s" % name, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
