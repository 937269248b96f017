import os
import re
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, HERE)

import check_trace  # noqa: E402
from rpc_model import (  # noqa: E402
    ACTIVATE, AXI_DECERR, AXI_OKAY, AXI_SLVERR, CONFIG, DEACTIVATE, ERROR, LOST, MAX_READS,
    MAX_WRITES, MERGE_ENTRIES, OK, RAY_LOST, RAY_SPILLED, READ, RELEASE, RETRY, WRITE, Config,
    RpcModel,
)
from trace_sim import TraceSimulator  # noqa: E402

CASES = os.path.join(HERE, "cases")
BASE = 0x40_0000_0000


def config_word(base=BASE, low_water=4, enable=True, mask=0x31, max_writes=0, max_reads=0):
    return (base | 3 << 40 | low_water << 52 | int(enable) << 60 | mask << 64
            | max_writes << 72 | max_reads << 80)


def config_answer(**fields):
    return config_word(mask=0, max_writes=MAX_WRITES, max_reads=MAX_READS, **fields)


def spilling_model(low_water=4):
    model = RpcModel()
    assert model.configure(config_word(low_water=low_water)).status == OK
    return model


def spill(model, handle, resp=AXI_OKAY):
    bank = handle >> 8
    model.hands[bank] = handle & 0xFF
    model.slots[handle] = model.slots[handle]._replace(ref=False)
    assert model.sweep(bank, force=True) == handle
    axi_id = model.spill_grant(bank)
    model.write_response(axi_id, resp)
    return axi_id


def trace(lines):
    checker = check_trace.Checker()
    checker.run(lines)
    return checker


def req(cycle, port, op, handle=0, word=0, data=0):
    return "TRACE %d %s REQ op=%d handle=%03x word=%d data=%032x" % (cycle, port, op, handle, word,
                                                                     data)


def rsp(cycle, port, op, status, handle=0, data=0):
    return "TRACE %d %s RSP op=%d status=%d handle=%03x data=%032x" % (cycle, port, op, status,
                                                                      handle, data)


# model: slots, pins and operations

def test_new_ray_gets_a_slot_and_words_round_trip():
    model = RpcModel()
    answer = model.activate(7)
    assert answer.status == OK and answer.data == 7
    handle = answer.handle
    assert model.write(handle, 3, 0x1234).status == OK
    assert model.read(handle, 3) == (READ, OK, handle, 0x1234)
    assert model.read(handle, 0).data is None


def test_unpinned_and_free_handles_are_refused():
    model = RpcModel()
    handle = model.activate(7).handle
    assert model.read(handle ^ 1, 0).status == ERROR
    assert model.deactivate(handle).status == OK
    assert model.read(handle, 0).status == ERROR
    assert model.write(handle, 0, 1).status == ERROR
    assert model.deactivate(handle).status == ERROR
    assert model.release(handle).status == ERROR


def test_release_needs_exactly_one_holder():
    model = RpcModel()
    handle = model.activate(7).handle
    assert model.activate(7).handle == handle
    assert model.release(handle).status == ERROR
    assert model.deactivate(handle).status == OK
    assert model.release(handle).status == OK
    assert not model.slots[handle].valid
    assert model.rays[7].state == 0


def test_eighth_holder_is_refused():
    model = RpcModel()
    handle = model.activate(9).handle
    for _ in range(6):
        assert model.activate(9).status == OK
    assert model.slots[handle].count == 7
    assert model.activate(9).status == RETRY
    assert model.slots[handle].count == 7


def test_reserved_operation_and_traversal_config_are_errors():
    model = RpcModel()
    assert model.request(6, handle=0x12) == (6, ERROR, 0x12, 0)
    assert model.request(CONFIG, data=config_word(), port=0).status == ERROR
    assert model.config == Config()


# model: configuration

def test_configuration_fields_and_mask():
    model = RpcModel()
    answer = model.configure(config_word(base=BASE | 0x3F, low_water=9))
    assert answer.status == OK
    assert model.config.base == BASE
    assert model.config.low_water == 9 and model.config.enable
    assert model.configure(0).data == answer.data


def test_low_water_zero_is_refused():
    model = RpcModel()
    assert model.configure(config_word(low_water=0, mask=0x10)).status == ERROR
    assert model.config.low_water == 4


def test_base_change_and_disable_refused_while_a_ray_is_spilled():
    model = spilling_model()
    handle = model.activate(3).handle
    model.deactivate(handle)
    spill(model, handle)
    assert model.rays[3].state == RAY_SPILLED
    assert model.configure(config_word(base=BASE + 0x1000, mask=0x01)).status == ERROR
    assert model.configure(config_word(enable=False, mask=0x20)).status == ERROR
    assert model.configure(config_word(low_water=8, mask=0x10)).status == OK


def test_limits_read_back_with_a_zero_mask():
    model = RpcModel()
    answer = model.configure(0)
    assert answer.status == OK
    assert (answer.data >> 72) & 0x3F == MAX_WRITES and (answer.data >> 80) & 0x3F == MAX_READS
    assert model.configure(config_word(mask=0x40, max_writes=4)).status == OK
    assert model.configure(config_word(mask=0x80, max_reads=1)).status == OK
    assert (model.config.max_writes, model.config.max_reads) == (4, 1)
    assert model.configure(0).data == model.config.word()


@pytest.mark.parametrize("mask,writes,reads", [(0x40, 0, 0), (0x40, MAX_WRITES + 1, 0),
                                               (0x40, 63, 0), (0x80, 0, 0),
                                               (0x80, 0, MAX_READS + 1), (0xC0, 5, 0),
                                               (0xD0, 0, 9)])
def test_bad_limits_are_refused_and_change_no_field(mask, writes, reads):
    model = RpcModel()
    before = model.config
    answer = model.configure(config_word(low_water=9, mask=mask, max_writes=writes, max_reads=reads))
    assert answer.status == ERROR
    assert model.config == before and answer.data == before.word()


def test_limit_values_under_a_clear_mask_bit_are_ignored():
    model = RpcModel()
    assert model.configure(config_word(low_water=9, mask=0x10, max_writes=0, max_reads=63)).status == OK
    assert model.config == Config(low_water=9)


# model: spill, refill and merging

def test_spill_and_refill_keep_the_words():
    model = spilling_model()
    handle = model.activate(3).handle
    model.write(handle, 2, 0xBEEF)
    model.deactivate(handle)
    spill(model, handle)
    assert model.l2[3][2] == 0xBEEF
    assert model.activate(3) is None
    (axi_id, address), = model.axi_reads
    assert address == BASE + 64 * 3
    model.read_response(axi_id, AXI_OKAY)
    (_, _, answer), = model.take_answers()
    assert answer.status == OK
    assert model.read(answer.handle, 2).data == 0xBEEF


def test_merged_waiters_each_hold_a_pin():
    model = spilling_model()
    handle = model.activate(3).handle
    model.deactivate(handle)
    spill(model, handle)
    assert model.activate(3, port=0, tag="a") is None
    assert model.activate(3, port=1, tag="b") is None
    axi_id = model.axi_reads[0][0]
    model.read_response(axi_id, AXI_OKAY)
    answers = model.take_answers()
    assert [tag for _, tag, _ in answers] == ["a", "b"]
    new = answers[0][2].handle
    assert model.slots[new].count == 2
    assert model.deactivate(new).status == OK
    assert model.sweep(new >> 8) is None
    assert model.read(new, 0).status == OK


def test_seventh_waiter_and_full_merge_table_are_refused():
    model = spilling_model()
    handle = model.activate(3).handle
    model.deactivate(handle)
    spill(model, handle)
    for _ in range(6):
        assert model.activate(3) is None
    assert model.activate(3).status == RETRY

    model = spilling_model()
    for ray in [MERGE_ENTRIES] + list(range(MERGE_ENTRIES)):
        handle = model.activate(ray).handle
        model.deactivate(handle)
        bank = handle >> 8
        model.hands[bank] = handle & 0xFF
        model.slots[handle] = model.slots[handle]._replace(ref=False)
        model.sweep(bank, force=True)
        axi_id = model.spill_grant(bank)
        if ray == MERGE_ENTRIES:
            model.write_response(axi_id, AXI_OKAY)
    for ray in range(MERGE_ENTRIES):
        assert model.activate(ray) is None
    assert model.rays[MERGE_ENTRIES].state == RAY_SPILLED
    assert model.activate(MERGE_ENTRIES).status == RETRY


def test_activate_meeting_release_either_order():
    model = RpcModel()
    handle = model.activate(5).handle
    first = model.copy()
    assert first.activate(5).handle == handle
    assert first.release(handle).status == ERROR
    assert first.slots[handle].count == 2

    second = model.copy()
    assert second.release(handle).status == OK
    answer = second.activate(5)
    assert answer.status == OK
    assert second.slots[answer.handle].count == 1
    assert second.slots[answer.handle].words == (None, None, None, None)


def test_waiting_allocation_retried_without_spilling_or_under_quiesce():
    model = RpcModel()
    for ray in range(1024):
        assert model.activate(ray).status == OK
    assert model.activate(1024).status == RETRY

    model = spilling_model()
    for ray in range(1024):
        model.activate(ray)
    assert model.activate(1024).status == RETRY
    model.deactivate(model.rays[0].handle)
    assert model.activate(1024) is None
    model.set_quiesce(True)
    (_, _, answer), = model.take_answers()
    assert answer.status == RETRY


def test_sweep_under_quiesce_runs_only_for_a_waiting_allocation():
    model = spilling_model(low_water=255)
    for ray in range(8):
        model.deactivate(model.activate(ray).handle)
    assert model.sweep_runs(0)
    model.set_quiesce(True)
    assert not model.sweep_runs(0)


def test_spill_lost_after_four_failed_writes():
    model = spilling_model()
    handle = model.activate(3).handle
    model.deactivate(handle)
    axi_id = spill(model, handle, AXI_SLVERR)
    for resp in (AXI_DECERR, AXI_SLVERR):
        model.write_response(axi_id, resp)
    assert model.rays[3].state != RAY_LOST
    model.write_response(axi_id, AXI_SLVERR)
    assert model.rays[3].state == RAY_LOST
    assert model.activate(3).status == LOST
    assert model.activate(3).status == OK


def test_refill_read_error_answers_every_waiter_and_keeps_the_line():
    model = spilling_model()
    handle = model.activate(3).handle
    model.write(handle, 0, 77)
    model.deactivate(handle)
    spill(model, handle)
    model.activate(3, tag="a")
    model.activate(3, tag="b")
    axi_id, _ = model.axi_reads[0]
    claimed = [h for h, slot in enumerate(model.slots) if slot.valid and slot.busy]
    model.read_response(axi_id, AXI_SLVERR)
    assert [answer.status for _, _, answer in model.take_answers()] == [ERROR, ERROR]
    assert not model.slots[claimed[0]].valid
    assert model.rays[3].state == RAY_SPILLED
    model.activate(3)
    model.read_response(model.axi_reads[0][0], AXI_OKAY)
    (_, _, answer), = model.take_answers()
    assert model.read(answer.handle, 0).data == 77


# checker

def run_main(args, capsys):
    code = check_trace.main(args)
    return code, capsys.readouterr().out.strip().splitlines()


def test_good_case_passes(capsys):
    code, out = run_main([os.path.join(CASES, "trace_good.log")], capsys)
    assert code == 0
    assert re.fullmatch(r"\d+ passed, 0 failed", out[-1])


def test_wrong_read_data_fails(capsys):
    code, out = run_main([os.path.join(CASES, "trace_bad_read.log")], capsys)
    assert code == 1
    assert out[-1].endswith(" 1 failed")
    assert any("READ handle=105 word=3" in line for line in out)


def test_unparsed_trace_line_fails(tmp_path, capsys):
    log = tmp_path / "broken.log"
    log.write_text("TRACE 5 trv REQ op=0 handle=1 word=0 data=0\n")
    code, out = run_main([str(log)], capsys)
    assert code == 1
    assert out[-1] == "0 passed, 1 failed"


def test_refused_limit_must_be_answered_error():
    request = config_word(mask=0x80, max_reads=MAX_READS + 1)
    lines = [req(1, "shd", CONFIG, data=request)]
    assert trace(lines + [rsp(6, "shd", CONFIG, ERROR, data=Config().word())]).failed == 0
    assert trace(lines + [rsp(6, "shd", CONFIG, OK, data=Config().word())]).failed == 1


def test_two_ports_on_one_word_may_see_old_or_new_data():
    setup = [req(10, "trv", ACTIVATE, data=4), rsp(16, "trv", ACTIVATE, OK, 0x010, 4),
             req(20, "trv", WRITE, 0x010, 1, 0xAA), rsp(26, "trv", WRITE, OK, 0x010),
             req(30, "shd", ACTIVATE, data=4), rsp(36, "shd", ACTIVATE, OK, 0x010, 4),
             req(40, "trv", WRITE, 0x010, 1, 0xBB), req(40, "shd", READ, 0x010, 1),
             rsp(46, "trv", WRITE, OK, 0x010)]
    for data in (0xAA, 0xBB):
        assert trace(setup + [rsp(47, "shd", READ, OK, 0x010, data)]).failed == 0
    assert trace(setup + [rsp(47, "shd", READ, OK, 0x010, 0xCC)]).failed == 1
    late = setup + [rsp(47, "shd", READ, OK, 0x010, 0xBB), req(50, "shd", READ, 0x010, 1),
                    rsp(56, "shd", READ, OK, 0x010, 0xAA)]
    assert trace(late).failed == 1


def test_lost_needs_four_failed_writes_of_one_line():
    setup = [req(1, "shd", CONFIG, data=config_word()), rsp(6, "shd", CONFIG, OK,
                                                            data=config_answer()),
             req(10, "trv", ACTIVATE, data=4), rsp(16, "trv", ACTIVATE, OK, 0x010, 4),
             req(20, "trv", DEACTIVATE, 0x010), rsp(26, "trv", DEACTIVATE, OK, 0x010)]
    fails = ["TRACE %d AXI B id=2a resp=2" % (40 + k) for k in range(4)]
    tail = [req(60, "trv", ACTIVATE, data=4), rsp(70, "trv", ACTIVATE, LOST, 0, 4)]
    assert trace(setup + fails + tail).failed == 0
    assert trace(setup + fails[:3] + tail).failed == 1
    mixed = fails[:2] + ["TRACE 42 AXI B id=2b resp=0"] + fails[2:]
    assert trace(setup + mixed + tail).failed == 0


def test_release_after_refill_allows_the_units_own_pin_for_a_while():
    setup = [req(1, "shd", CONFIG, data=config_word()), rsp(6, "shd", CONFIG, OK,
                                                            data=config_answer()),
             req(10, "trv", ACTIVATE, data=4), rsp(16, "trv", ACTIVATE, OK, 0x010, 4),
             req(20, "trv", DEACTIVATE, 0x010), rsp(26, "trv", DEACTIVATE, OK, 0x010),
             "TRACE 40 AXI B id=20 resp=0",
             req(50, "trv", ACTIVATE, data=4), rsp(90, "trv", ACTIVATE, OK, 0x123, 4)]
    soon = [req(100, "trv", RELEASE, 0x123), rsp(106, "trv", RELEASE, ERROR, 0x123)]
    assert trace(setup + soon).failed == 0
    later = [req(300, "trv", RELEASE, 0x123), rsp(306, "trv", RELEASE, ERROR, 0x123)]
    assert trace(setup + later).failed == 1


def test_core_reset_drops_outstanding_requests():
    lines = [req(10, "trv", ACTIVATE, data=4), rsp(16, "trv", ACTIVATE, OK, 0x010, 4),
             req(20, "trv", READ, 0x010, 0), "TRACE 22 RESET core",
             req(200, "trv", READ, 0x010, 0), rsp(206, "trv", READ, ERROR, 0x010)]
    assert trace(lines).failed == 0


@pytest.mark.parametrize("seed,rays,errors,stale", [(1, 8, 0.1, 0.05), (2, 48, 0.4, 0.02),
                                                    (3, 300, 0.05, 0.1)])
def test_simulated_traces_pass(seed, rays, errors, stale):
    lines = TraceSimulator(seed, rays=rays, error_rate=errors, stale_rate=stale).run(1500)
    checker = trace(lines)
    assert checker.failed == 0, checker.messages[:3]
    assert checker.passed > 1000


def test_simulated_trace_with_a_corrupted_response_fails():
    lines = TraceSimulator(4, rays=24).run(1500)
    index = next(i for i, line in enumerate(lines)
                 if " RSP op=1 status=0" in line and int(line.split()[1]) > 500)
    corrupted = list(lines)
    corrupted[index] = corrupted[index].replace("status=0", "status=2")
    assert trace(lines).failed == 0
    assert trace(corrupted).failed >= 1
