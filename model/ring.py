from susak_model import SET_BASE, weight_image

OPCODE_THRESHOLD = 1
OPCODE_SHIFT = 2
OPCODE_SELECT = 3
OPCODE_WEIGHT = 4


# COMMAND FRAMES

def frame(opcode, address=0, data=0, sram=0, half=0):
    return (opcode << 44
            | sram << 41
            | half << 40
            | (address & 0xFF) << 32
            | (data & 0xFFFFFFFF))


def threshold_frame(link, threshold):
    return frame(OPCODE_THRESHOLD, address=link, data=threshold)


def shift_frame(weight_set, layer, shift):
    return frame(OPCODE_SHIFT, address=weight_set << 2 | layer, data=shift)


def select_frame(weight_set):
    return frame(OPCODE_SELECT, data=weight_set)


def weight_frames(params, weight_set):
    frames = []
    for address, word in enumerate(weight_image(params)):
        for sram in range(2):
            for half in range(2):
                data = (word >> (64 * sram + 32 * half)) & 0xFFFFFFFF
                frames.append(frame(OPCODE_WEIGHT, SET_BASE * weight_set + address, data, sram, half))
    return frames


def config_frames(thresholds, shifts_by_set, selected_set):
    # Shifts of a set are refused while it is selected, and a reset selects
    # set 0, so set 1 is selected while set 0's shifts are written.
    frames = [select_frame(1)]
    frames += [threshold_frame(link, value) for link, value in enumerate(thresholds)]
    frames += [shift_frame(0, layer, value) for layer, value in enumerate(shifts_by_set[0])]
    frames.append(select_frame(0))
    frames += [shift_frame(1, layer, value) for layer, value in enumerate(shifts_by_set[1])]
    frames.append(select_frame(selected_set))
    return frames

