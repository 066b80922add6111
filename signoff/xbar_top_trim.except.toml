# Cells removed by the hold trim, written by make trim-except from its change list
[frozen]
except = [
  "hold5081",
  "hold5096",
  "hold5099",
  "hold5735",
  "hold5745",
  "hold5843",
  "hold5850",
  "hold5945",
  "hold5948",
  "hold6158",
  "hold6163",
  "hold6164",
  "hold6166",
  "hold6167",
  "hold6173",
  "hold6176",
  "hold6179",
  "hold6182",
  "hold6184",
  "hold6186",
  "hold6187",
  "hold6188",
  "hold6190",
  "hold6192",
  "hold6196",
  "hold6197",
  "hold6199",
  "hold6200",
  "hold6202",
  "hold6203",
  "hold6205",
  "hold6206",
  "hold6207",
  "hold6208",
  "hold6209",
  "hold6213",
  "hold6214",
  "hold6217",
  "hold6218",
  "hold6220",
  "hold6221",
  "hold6223",
  "hold6225",
  "hold6227",
  "hold6241",
  "hold6264",
  "hold6353",
  "hold6363",
  "hold6428",
  "hold6450",
  "hold6470",
  "hold6501",
  "hold6506",
  "hold6513",
  "hold6516",
  "hold6550",
  "hold6559",
  "hold6560",
  "hold6573",
  "hold6584",
  "hold6600",
  "hold6620",
  "hold6621",
  "hold6622",
  "hold6631",
  "hold6634",
  "hold6637",
  "hold6643",
  "hold6650",
  "hold6651",
  "hold6653",
  "hold6655",
  "hold6656",
  "hold6657",
  "hold6658",
  "hold6660",
  "hold6661",
  "hold6663",
  "hold6664",
  "hold6665",
  "hold6667",
  "hold6668",
  "hold6669",
  "hold6670",
  "hold6671",
  "hold6672",
  "hold6673",
  "hold6675",
  "hold6676",
  "hold6677",
  "hold6679",
  "hold6680",
  "hold6681",
  "hold6682",
  "hold6701",
  "hold6711",
  "hold6743",
  "hold6745",
  "hold6758",
  "hold6759",
  "hold6760",
  "hold6762",
  "hold6764",
  "hold6766",
  "hold6767",
  "hold6768",
  "hold6769",
  "hold6770",
  "hold6771",
  "hold6772",
  "hold6773",
  "hold6774",
  "hold6775",
  "hold6776",
  "hold6777",
  "hold6779",
  "hold6780",
  "hold6781",
  "hold6782",
  "hold6783",
  "hold6784",
  "hold6785",
  "hold6787",
  "hold6788",
  "hold6789",
  "hold6791",
  "hold6792",
  "hold6793",
  "hold6794",
  "hold6795",
  "hold6796",
  "hold6797",
  "hold6798",
  "hold6799",
  "hold6800",
  "hold6801",
  "hold6802",
  "hold6803",
  "hold6804",
  "hold6805",
  "hold6806",
  "hold6807",
  "hold6808",
  "hold6810",
  "hold6811",
  "hold6812",
  "hold6813",
  "hold6814",
  "hold6815",
  "hold6816",
  "hold6817",
  "hold6818",
  "hold6819",
  "hold6820",
  "hold6821",
  "hold6822",
  "hold6823",
  "hold6824",
  "hold6825",
  "hold6826",
  "hold6827",
  "hold6828",
  "hold6829",
  "hold6830",
  "hold6831",
  "hold6832",
  "hold6834",
  "hold6835",
  "hold6836",
  "hold6837",
  "hold6838",
  "hold6839",
  "hold6840",
  "hold6841",
  "hold6842",
  "hold6843",
  "hold6844",
  "hold6845",
  "hold6846",
  "hold6847",
  "hold6848",
  "hold6849",
  "hold6850",
  "hold6851",
  "hold6852",
  "hold6853",
  "hold6854",
  "hold6855",
  "hold6856",
  "hold6857",
  "hold6858",
  "hold6859",
  "hold6860",
  "hold6861",
  "hold6862",
  "hold6863",
  "hold6864",
  "hold6865",
  "hold6866",
  "hold6868",
  "hold6869",
  "hold6870",
  "hold6871",
  "hold6872",
  "hold6873",
  "hold6874",
  "hold6875",
  "hold6876",
  "hold6877",
  "hold6878",
  "hold6879",
  "hold6881",
  "hold6882",
  "hold6883",
  "hold6884",
  "hold6885",
  "hold6886",
  "hold6887",
  "hold6889",
  "hold6890",
  "hold6891",
  "hold6892",
  "hold6893",
  "hold6894",
  "hold6895",
  "hold6896",
  "hold6897",
  "hold6898",
  "hold6899",
  "hold6900",
  "hold6901",
  "hold6903",
  "hold6904",
  "hold6905",
  "hold6906",
  "hold6907",
  "hold6908",
  "hold6909",
  "hold6910",
  "hold6911",
  "hold6913",
  "hold6914",
  "hold6915",
  "hold6916",
  "hold6917",
  "hold6918",
  "hold6919",
  "hold6921",
  "hold6923",
  "hold6924",
  "hold6925",
  "hold6926",
  "hold6928",
  "hold6929",
  "hold6930",
  "hold6931",
  "hold6932",
  "hold6933",
  "hold6934",
  "hold6935",
  "hold6936",
  "hold6938",
  "hold6939",
  "hold6940",
  "hold6941",
  "hold6942",
  "hold6943",
  "hold6944",
  "hold6945",
  "hold6946",
  "hold6947",
  "hold6948",
  "hold6950",
  "hold6951",
  "hold6953",
  "hold6954",
  "hold6955",
  "hold6956",
  "hold6957",
  "hold6958",
  "hold6959",
  "hold6960",
  "hold6961",
  "hold6962",
  "hold6963",
  "hold6964",
  "hold6965",
  "hold6966",
  "hold6968",
  "hold6970",
  "hold6972",
  "hold6973",
  "hold6974",
  "hold6976",
  "hold6979",
  "hold6981",
  "hold6982",
  "hold6984",
  "hold6985",
  "hold6986",
  "hold6987",
  "hold6990",
  "hold6991",
  "hold6993",
  "hold6995",
  "hold6996",
  "hold6997",
  "hold6999",
  "hold7000",
  "hold7001",
  "hold7002",
  "hold7003",
  "hold7004",
  "hold7005",
  "hold7006",
  "hold7008",
  "hold7009",
  "hold7010",
  "hold7011",
  "hold7014",
  "hold7015",
  "hold7016",
  "hold7018",
  "hold7020",
  "hold7021",
  "hold7025",
  "hold7028",
  "hold7029",
  "hold7030",
  "hold7031",
  "hold7033",
  "hold7034",
  "hold7035",
  "hold7036",
  "hold7037",
  "hold7038",
  "hold7039",
  "hold7040",
  "hold7041",
  "hold7042",
  "hold7043",
  "hold7046",
  "hold7047",
  "hold7048",
  "hold7050",
  "hold7051",
  "hold7052",
  "hold7053",
  "hold7055",
  "hold7057",
  "hold7058",
  "hold7059",
  "hold7061",
  "hold7062",
  "hold7063",
  "hold7064",
  "hold7066",
  "hold7067",
  "hold7068",
  "hold7069",
  "hold7070",
  "hold7071",
  "hold7073",
  "hold7074",
  "hold7076",
  "hold7078",
  "hold7079",
  "hold7080",
  "hold7081",
  "hold7082",
  "hold7083",
  "hold7084",
  "hold7085",
  "hold7086",
  "hold7087",
  "hold7088",
  "hold7089",
  "hold7090",
  "hold7091",
  "hold7092",
  "hold7093",
  "hold7094",
  "hold7095",
  "hold7096",
  "hold7098",
  "hold7099",
  "hold7100",
  "hold7101",
  "hold7102",
  "hold7103",
  "hold7104",
  "hold7105",
  "hold7106",
  "hold7107",
  "hold7108",
  "hold7110",
  "hold7112",
  "hold7113",
  "hold7115",
  "hold7116",
  "hold7117",
  "hold7119",
  "hold7120",
  "hold7121",
  "hold7122",
  "hold7124",
  "hold7127",
  "hold7128",
  "hold7130",
  "hold7131",
  "hold7132",
  "hold7133",
  "hold7134",
  "hold7135",
  "hold7136",
  "hold7137",
  "hold7138",
  "hold7139",
  "hold7140",
  "hold7141",
  "hold7142",
  "hold7144",
  "hold7145",
  "hold7146",
  "hold7148",
  "hold7149",
  "hold7150",
  "hold7151",
  "hold7152",
  "hold7153",
  "hold7154",
  "hold7155",
  "hold7156",
  "hold7158",
  "hold7159",
  "hold7160",
  "hold7162",
  "hold7164",
  "hold7165",
  "hold7166",
  "hold7167",
  "hold7170",
  "hold7171",
  "hold7173",
  "hold7174",
  "hold7175",
  "hold7176",
  "hold7179",
  "hold7180",
  "hold7181",
  "hold7182",
  "hold7184",
  "hold7185",
  "hold7186",
  "hold7187",
  "hold7188",
  "hold7190",
  "hold7191",
  "hold7192",
  "hold7194",
  "hold7195",
  "hold7196",
  "hold7197",
  "hold7198",
  "hold7199",
  "hold7200",
  "hold7202",
  "hold7203",
  "hold7204",
  "hold7206",
  "hold7207",
  "hold7208",
  "hold7209",
  "hold7210",
  "hold7211",
  "hold7212",
  "hold7213",
  "hold7214",
  "hold7215",
  "hold7216",
  "hold7217",
  "hold7218",
  "hold7219",
  "hold7220",
  "hold7221",
  "hold7222",
  "hold7223",
  "hold7224",
  "hold7225",
  "hold7227",
  "hold7229",
  "hold7230",
  "hold7231",
  "hold7232",
  "hold7233",
  "hold7234",
  "hold7235",
  "hold7236",
  "hold7238",
  "hold7239",
  "hold7243",
  "hold7245",
  "hold7246",
  "hold7248",
  "hold7249",
  "hold7250",
  "hold7251",
  "hold7252",
  "hold7254",
  "hold7255",
  "hold7256",
  "hold7257",
  "hold7258",
  "hold7259",
  "hold7260",
  "hold7262",
  "hold7263",
  "hold7265",
  "hold7266",
  "hold7267",
  "hold7269",
  "hold7270",
  "hold7271",
  "hold7272",
  "hold7273",
  "hold7274",
  "hold7276",
  "hold7277",
  "hold7278",
  "hold7279",
  "hold7280",
  "hold7281",
  "hold7282",
  "hold7284",
  "hold7285",
  "hold7286",
  "hold7287",
  "hold7290",
  "hold7291",
  "hold7292",
  "hold7294",
  "hold7295",
  "hold7296",
  "hold7298",
  "hold7300",
  "hold7301",
  "hold7303",
  "hold7304",
  "hold7305",
  "hold7306",
  "hold7307",
  "hold7308",
  "hold7309",
  "hold7310",
  "hold7311",
  "hold7312",
  "hold7313",
  "hold7314",
  "hold7315",
  "hold7316",
  "hold7317",
  "hold7318",
  "hold7319",
  "hold7321",
  "hold7322",
  "hold7323",
  "hold7324",
  "hold7325",
  "hold7326",
  "hold7328",
  "hold7329",
  "hold7330",
  "hold7331",
  "hold7332",
  "hold7333",
  "hold7334",
  "hold7335",
  "hold7336",
  "hold7337",
  "hold7338",
  "hold7339",
  "hold7340",
  "hold7341",
  "hold7343",
  "hold7344",
  "hold7346",
  "hold7347",
  "hold7350",
  "hold7351",
  "hold7355",
  "hold7357",
  "hold7358",
  "hold7359",
  "hold7362",
  "hold7363",
  "hold7364",
  "hold7368",
  "hold7370",
  "hold7376",
  "hold7377",
  "hold7379",
  "hold7380",
  "hold7381",
  "hold7385",
  "hold7386",
  "hold7387",
  "hold7388",
  "hold7389",
  "hold7390",
  "hold7391",
  "hold7395",
  "hold7397",
  "hold7404",
  "hold7405",
  "hold7406",
  "hold7409",
  "hold7449",
  "hold7452",
  "hold7453",
  "hold7456",
  "hold7468",
  "hold7472",
  "hold7476",
  "hold7488",
  "hold7490",
  "hold7492",
  "hold7496",
  "hold7497",
  "hold7498",
  "hold7499",
  "hold7500",
  "hold7501",
  "hold7502",
  "hold7503",
  "hold7504",
  "hold7506",
  "hold7507",
  "hold7508",
  "hold7509",
  "hold7510",
  "hold7511",
  "hold7512",
  "hold7513",
  "hold7514",
  "hold7515",
  "hold7516",
  "hold7517",
  "hold7518",
  "hold7519",
  "hold7520",
  "hold7521",
  "hold7522",
  "hold7523",
  "hold7524",
  "hold7525",
  "hold7526",
  "hold7527",
  "hold7528",
  "hold7529",
  "hold7530",
  "hold7531",
  "hold7532",
  "hold7534",
  "hold7535",
  "hold7536",
  "hold7537",
  "hold7538",
  "hold7539",
  "hold7540",
  "hold7541",
  "hold7542",
  "hold7544",
  "hold7545",
  "hold7546",
  "hold7547",
  "hold7548",
  "hold7549",
  "hold7550",
  "hold7551",
  "hold7552",
  "hold7555",
  "hold7556",
  "hold7557",
  "hold7558",
  "hold7559",
  "hold7560",
  "hold7562",
  "hold7563",
  "hold7564",
  "hold7565",
  "hold7566",
  "hold7567",
  "hold7569",
  "hold7570",
  "hold7571",
  "hold7572",
  "hold7573",
  "hold7575",
  "hold7576",
  "hold7577",
  "hold7578",
  "hold7579",
  "hold7580",
  "hold7581",
  "hold7582",
  "hold7583",
  "hold7584",
  "hold7586",
  "hold7587",
  "hold7588",
  "hold7589",
  "hold7590",
  "hold7591",
  "hold7592",
  "hold7593",
  "hold7594",
  "hold7596",
  "hold7597",
  "hold7598",
  "hold7599",
  "hold7600",
  "hold7601",
  "hold7602",
  "hold7604",
  "hold7605",
  "hold7606",
  "hold7607",
  "hold7608",
  "hold7609",
  "hold7610",
  "hold7611",
  "hold7612",
  "hold7613",
  "hold7614",
  "hold7615",
  "hold7616",
  "hold7617",
  "hold7619",
  "hold7621",
  "hold7622",
  "hold7624",
  "hold7625",
  "hold7628",
  "hold7629",
  "hold7630",
  "hold7632",
  "hold7633",
  "hold7634",
  "hold7635",
  "hold7636",
  "hold7637",
  "hold7638",
  "hold7639",
  "hold7641",
  "hold7642",
  "hold7643",
  "hold7644",
  "hold7645",
  "hold7646",
  "hold7647",
  "hold7648",
  "hold7649",
  "hold7650",
  "hold7652",
  "hold7653",
  "hold7654",
  "hold7655",
  "hold7656",
  "hold7658",
  "hold7659",
  "hold7660",
  "hold7661",
  "hold7662",
  "hold7663",
  "hold7664",
  "hold7665",
  "hold7666",
  "hold7667",
  "hold7668",
  "hold7669",
  "hold7670",
  "hold7671",
  "hold7672",
  "hold7673",
  "hold7674",
  "hold7675",
  "hold7676",
  "hold7677",
  "hold7678",
  "hold7679",
  "hold7680",
  "hold7681",
  "hold7682",
  "hold7683",
  "hold7684",
  "hold7685",
  "hold7686",
  "hold7687",
  "hold7688",
  "hold7689",
  "hold7690",
  "hold7691",
  "hold7692",
  "hold7693",
  "hold7694",
  "hold7695",
  "hold7696",
  "hold7697",
  "hold7698",
  "hold7699",
  "hold7700",
  "hold7701",
  "hold7702",
  "hold7703",
  "hold7704",
  "hold7705",
  "hold7706",
  "hold7707",
  "hold7708",
  "hold7709",
  "hold7710",
  "hold7711",
  "hold7712",
  "hold7713",
  "hold7714",
  "hold7715",
  "hold7716",
  "hold7717",
  "hold7718",
  "hold7719",
  "hold7720",
  "hold7721",
  "hold7722",
  "hold7723",
  "hold7724",
  "hold7725",
  "hold7726",
  "hold7727",
  "hold7728",
  "hold7729",
  "hold7730",
  "hold7731",
  "hold7732",
  "hold7734",
  "hold7735",
  "hold7736",
  "hold7737",
  "hold7738",
  "hold7739",
  "hold7740",
  "hold7742",
  "hold7743",
  "hold7744",
  "hold7745",
  "hold7746",
  "hold7747",
  "hold7748",
  "hold7749",
  "hold7752",
  "hold7753",
  "hold7754",
  "hold7755",
  "hold7756",
  "hold7757",
  "hold7758",
  "hold7759",
  "hold7760",
  "hold7761",
  "hold7763",
  "hold7764",
  "hold7765",
  "hold7766",
  "hold7767",
  "hold7768",
  "hold7769",
  "hold7770",
  "hold7771",
  "hold7772",
  "hold7773",
  "hold7774",
  "hold7775",
  "hold7776",
  "hold7777",
  "hold7778",
  "hold7779",
  "hold7780",
  "hold7781",
  "hold7782",
  "hold7783",
  "hold7784",
  "hold7785",
  "hold7786",
  "hold7787",
  "hold7788",
  "hold7789",
  "hold7790",
  "hold7791",
  "hold7792",
  "hold7793",
  "hold7794",
  "hold7796",
  "hold7797",
  "hold7798",
  "hold7799",
  "hold7800",
  "hold7801",
  "hold7802",
  "hold7803",
  "hold7804",
  "hold7805",
  "hold7806",
  "hold7808",
  "hold7809",
  "hold7810",
  "hold7811",
  "hold7812",
  "hold7813",
  "hold7814",
  "hold7815",
  "hold7816",
  "hold7818",
  "hold7819",
  "hold7821",
  "hold7822",
  "hold7823",
  "hold7824",
  "hold7825",
  "hold7826",
  "hold7827",
  "hold7828",
  "hold7830",
  "hold7831",
  "hold7832",
  "hold7833",
  "hold7835",
  "hold7836",
  "hold7838",
  "hold7839",
  "hold7840",
  "hold7841",
  "hold7842",
  "hold7844",
  "hold7845",
  "hold7846",
  "hold7847",
  "hold7848",
  "hold7849",
  "hold7850",
  "hold7851",
  "hold7852",
  "hold7853",
  "hold7854",
  "hold7855",
  "hold7856",
  "hold7857",
  "hold7858",
  "hold7859",
  "hold7860",
  "hold7861",
  "hold7862",
  "hold7863",
  "hold7864",
  "hold7865",
  "hold7866",
  "hold7867",
  "hold7868",
  "hold7869",
  "hold7870",
  "hold7871",
  "hold7872",
  "hold7873",
  "hold7874",
  "hold7875",
  "hold7876",
  "hold7877",
  "hold7878",
  "hold7880",
  "hold7881",
  "hold7882",
  "hold7883",
  "hold7884",
  "hold7885",
  "hold7886",
  "hold7887",
  "hold7888",
  "hold7889",
  "hold7890",
  "hold7891",
  "hold7892",
  "hold7893",
  "hold7894",
  "hold7895",
  "hold7896",
  "hold7897",
  "hold7900",
  "hold7901",
  "hold7902",
  "hold7903",
  "hold7904",
  "hold7905",
  "hold7906",
  "hold7907",
  "hold7908",
  "hold7909",
  "hold7910",
  "hold7911",
  "hold7912",
  "hold7913",
  "hold7914",
  "hold7915",
  "hold7916",
  "hold7917",
  "hold7918",
  "hold7920",
  "hold7921",
  "hold7922",
  "hold7923",
  "hold7924",
  "hold7925",
  "hold7926",
  "hold7927",
  "hold7928",
  "hold7930",
  "hold7931",
  "hold7932",
  "hold7933",
  "hold7934",
  "hold7935",
  "hold7936",
  "hold7938",
  "hold7939",
  "hold7940",
  "hold7942",
  "hold7943",
  "hold7944",
  "hold7945",
  "hold7946",
  "hold7947",
  "hold7948",
  "hold7949",
  "hold7950",
  "hold7951",
  "hold7952",
  "hold7953",
  "hold7954",
  "hold7955",
  "hold7957",
  "hold7959",
  "hold7960",
  "hold7961",
  "hold7962",
  "hold7963",
  "hold7964",
  "hold7965",
  "hold7966",
  "hold7967",
  "hold7968",
  "hold7969",
  "hold7970",
  "hold7971",
  "hold7972",
  "hold7973",
  "hold7974",
  "hold7976",
  "hold7977",
  "hold7978",
  "hold7979",
  "hold7980",
  "hold7981",
  "hold7982",
  "hold7983",
  "hold7984",
  "hold7985",
  "hold7986",
  "hold7987",
  "hold7988",
  "hold7989",
  "hold7990",
  "hold7991",
  "hold7995",
  "hold7997",
  "hold7998",
  "hold7999",
  "hold8000",
  "hold8001",
  "hold8002",
  "hold8004",
  "hold8005",
  "hold8006",
  "hold8007",
  "hold8008",
  "hold8009",
  "hold8010",
  "hold8011",
  "hold8012",
  "hold8013",
  "hold8014",
  "hold8015",
  "hold8016",
  "hold8017",
  "hold8018",
  "hold8020",
  "hold8021",
  "hold8022",
  "hold8024",
  "hold8025",
  "hold8026",
  "hold8027",
  "hold8028",
  "hold8029",
  "hold8030",
  "hold8031",
  "hold8032",
  "hold8033",
  "hold8034",
  "hold8035",
  "hold8036",
  "hold8037",
  "hold8038",
  "hold8041",
  "hold8042",
  "hold8043",
  "hold8044",
  "hold8045",
  "hold8046",
  "hold8047",
  "hold8048",
  "hold8049",
  "hold8050",
  "hold8051",
  "hold8052",
  "hold8053",
  "hold8054",
  "hold8055",
  "hold8056",
  "hold8057",
  "hold8058",
  "hold8059",
  "hold8060",
  "hold8061",
  "hold8062",
  "hold8064",
  "hold8065",
  "hold8066",
  "hold8067",
  "hold8068",
  "hold8069",
  "hold8070",
  "hold8071",
  "hold8072",
  "hold8073",
  "hold8074",
  "hold8075",
  "hold8076",
  "hold8077",
  "hold8078",
  "hold8079",
  "hold8080",
  "hold8081",
  "hold8082",
  "hold8083",
  "hold8084",
  "hold8086",
  "hold8087",
  "hold8088",
  "hold8090",
  "hold8091",
  "hold8092",
  "hold8093",
  "hold8094",
  "hold8096",
  "hold8099",
  "hold8102",
  "hold8103",
  "hold8107",
  "hold8108",
  "hold8110",
  "hold8112",
  "hold8114",
  "hold8115",
  "hold8116",
  "hold8118",
  "hold8119",
  "hold8120",
  "hold8122",
  "hold8123",
  "hold8125",
  "hold8131",
  "hold8132",
  "hold8140",
  "hold8143",
  "hold8144",
  "hold8148",
  "hold8153",
  "hold8165",
  "hold8174",
  "hold8190",
  "hold8192",
  "hold8195",
  "hold8197",
  "hold8208",
  "hold8210",
  "hold8221",
  "hold8225",
  "hold8226",
  "hold8227",
  "hold8229",
  "hold8231",
  "hold8233",
  "hold8234",
  "hold8235",
  "hold8237",
  "hold8243",
  "hold8256",
  "hold8275",
]
