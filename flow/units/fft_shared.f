top fft_shared
rtl/fft/fft_shared.v
rtl/fft/fft.v
rtl/fft/fft_control.v
rtl/fft/fft_window.v
rtl/fft/fft_butterfly.v
rtl/fft/fft_rotator.v
rtl/fft/fft_twiddle_lut.v
rtl/common/tmr_reg.v
rtl/common/tmr_copy.v
rtl/common/ecc_ram.v
rtl/common/ecc_rom.v
rtl/common/secded_matrix.v
rtl/common/secded_encode.v
rtl/common/secded_decode.v
