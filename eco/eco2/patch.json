{
  "module": "eco2_patch",
  "inputs": {
    "sat_count_next[15:0]": "u_lms.st_sat_count[15:0]/D",
    "freeze_n": "u_scheduler.freeze_q/QN",
    "out_next": "u_ring_station.ring_out_data[0]/D",
    "byte_valid_n": "u_ring_station.byte_valid/QN",
    "answering_n": "u_ring_station.answering/QN",
    "reading_n": "u_ring_station.reading/QN",
    "byte_index_n[2:0]": "u_ring_station.byte_index[2:0]/QN",
    "address_n[7:0]": "u_ring_station.reg_address[7:0]/QN"
  },
  "outputs": {
    "sat_count_d[15:0]": "u_lms.st_sat_count[15:0]/D",
    "out_d": "u_ring_station.ring_out_data[0]/D"
  }
}
