s/read_bank_q ? bank1_data : bank0_data/read_bank_q ? bank0_data : bank1_data/
