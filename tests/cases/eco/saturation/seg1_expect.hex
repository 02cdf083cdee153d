0000000e
81a08000
81808000
81608000
81408000
81208000
81008000
80e08000
80c08000
80a08000
80808000
80608000
80408000
80208000
80008000
